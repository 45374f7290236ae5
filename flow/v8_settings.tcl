# Floorplan settings of the derivative violet_host8, read after flow/settings.tcl. The
# arrangement (A or B) comes from the environment, ARRANGEMENT.

# RUNLIST
# It stands between the macro rows at their east end. A keeps release 1.x's orientation, pins
# west; B turns its pins east, to the scheduler beside it.
set runlist_orientation {A R0 B MY}

# SCHEDULER REGION OF B
# u_sched's standard cells with their scan twins fill this share of the region. In release
# 1.x's placement u_sched's own cells filled 0.52 of the 70 bins of 10 um, inside the core,
# whose cell area is 80% or more u_sched's.
set scheduler_density 0.52
