cd . && prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/dsib/activity/obj/bench +verilator+seed+1 +test=workload +period_ns=11.111 +so_counts=build/signoff/dsib/activity/counts.txt
