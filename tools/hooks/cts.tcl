# laypnr's tree builder spends skew on setup slack unless it is bounded.
# 0.3 ns keeps the port registers near the mean that the port budgets
# count from, and keeps hold buffers down.
lappend tree_options -max_skew 0.3
