# written by scripts/signoff_queue.py --measure: each run alone, peak of its process tree's resident memory
# from the runs q1 (dsib), q3 (dsib_compact, layout d5) and q4 (dsib_eco) of the release record; dsib_metal's
# run q5 had not ended at this commit, so make signoff stops on its missing peak until it is measured
name,peak_gib,seconds
dsib,15.96,4008
dsib_compact,17.56,4014
dsib_eco,18.02,4848
