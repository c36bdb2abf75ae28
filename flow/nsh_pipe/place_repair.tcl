# setup repair on the placed wires, ahead of detailed placement; the clock is still ideal
repair_timing_helper -setup
