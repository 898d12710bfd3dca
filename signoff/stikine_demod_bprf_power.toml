# Power of the BPRF workload: the released configuration, in the bprf mode and on the bprf run
include = "signoff/stikine_demod_base3.toml"

# The window (power_from_ns to power_to_ns) comes from the included [power] and is the steady
# state of the run's 1,023-byte BPRF packet, as that run prints it (the test-mode test
# that follows it in the same run starts after the window)
[power]
mode = "bprf"
workload = "test=bprf,seed=12,then=test_mode"
