# peaks of each run's process tree's resident memory, as scripts/signoff_queue.py measured them in release
# run f16 (dsib and dsib_compact side by side, then dsib_eco); the larger of f16's and the earlier runs q1, q3, q4
name,peak_gib,seconds
dsib,17.40,4206
dsib_compact,17.56,5046
dsib_eco,18.28,5712
