# written by scripts/signoff_queue.py --measure: each run alone, peak of its process tree's resident memory
name,peak_gib,seconds
dsib,20.00,0
dsib_eco,20.00,0
dsib_metal,20.00,0
dsib_compact,20.00,0
