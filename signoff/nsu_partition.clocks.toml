# Clock targets of the specification (Floorplan and clocking, Clocks) that the sign-off command does not
# measure, judged on the flat layout by scripts/check_clocks.sh at each corner and mode

[[goal]]
figure = "clock_skew_ns"
max = 0.35

[[goal]]
figure = "clock_latency_ns"
max = 2.0
