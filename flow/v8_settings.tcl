# Floorplan settings of the derivative violet_host8, read after flow/settings.tcl. The
# arrangement (A or B) comes from the environment, ARRANGEMENT.

# OUTLINE
# Fixed from the first synthesis at eight slots (commit c65132b): 13,459 um2 of cells with their
# scan twins and 11,025 um2 of macros at 52%. Later RTL changes fill the same core further.
set frozen_die {272.160 181.440}    ;# um, width and height
set frozen_cell_area 13459           ;# um2, cells with scan twins at the first synthesis

# RUNLIST
# A keeps release 1.x's runlist, east of the rows and midway between them, pins west. Between
# the rows at their east end, in A, it closed the gap's mouth to M2 and M4 but for 2.6 um above
# and below it, and global route took 1,739 to 2,211 gcell edges into the reserve there and
# left 1 to 5 pins over their slew limit, with its pins west and with them east. B keeps it
# between the rows, on the scheduler's west side, pins east.
set runlist_orientation {A R0 B MY}

# SCHEDULER REGION OF B
# u_sched's standard cells with their scan twins fill this share of the region. In release
# 1.x's placement u_sched's own cells filled 0.52 of the 70 bins of 10 um, inside the core,
# whose cell area is 80% or more u_sched's.
set scheduler_density 0.52
# The slots fill this share of the free area of their region east of the scheduler, below the
# placement density of 0.60, with room for the setup repair.
set slots_density 0.55
# um at the east edge left out of the slots' region, for the dispatch port region (11.88 um
# deep) and the port buffers
set east_strip 12.0
# The unit regions of B guide global placement only. The timing-driven placement stage removes
# them before its repair, so that repair, clock and hold buffers may stand among their cells.
set unit_regions {scheduler slots}
