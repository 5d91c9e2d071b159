# Release 1.1 targets, on top of the block's sign-off
# These are the project's own targets for a later release, tighter than the specification's limits. Run this
# configuration on a built layout to measure them; the block's sign-off is signoff/hsr.toml.
include = "signoff/hsr.toml"

# setup margin, 1% of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.075

# hold margin
[[goal]]
figure = "hold_slack_ns"
min = 0.050

# skew at the port registers
[[goal]]
figure = "port_skew_ns"
max = 0.40

# clock pin slew at typical
[[goal]]
figure = "clock_slew_ps"
max = 150

# power on the sustained workload
[[goal]]
figure = "power_mw"
max = 80.2
