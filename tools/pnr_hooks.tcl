# HOLD REPAIR
# laypnr's repair_timing -hold also pads ends that already meet the margin ("meet hold too narrowly
# for coupling and variation", RSZ-9495), by default up to 0.6% of the area at every call. In release
# 1.1 that padding was 2,625 of the ECO's hold buffers with no end under its margin, and most of those
# at global route. -hold_missed_only keeps the repair to the ends that miss the margin.
proc hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
