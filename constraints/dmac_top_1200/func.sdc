# dmac_top, mode func, of the 1.2 GHz grade: release 1.1's constraints at the
# grade's core period. Paths count from the repository's root.
source constraints/grade_1200.sdc
source constraints/dmac_top/func.sdc
