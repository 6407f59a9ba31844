# The 1.2 GHz grade: the core period in ps, read by both levels' constraints
# of the grade ahead of release 1.1's own.
set core_period 833
