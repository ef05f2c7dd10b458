include = "signoff/piave_pec.limits.toml"
name = "piave_pec-$variant"
design = "design.json"
patience = 4

# The peak workload is the main variant; -D variant=shift -D power_mode=shift -D workload=test=shift
# gives the shift workload. -D results=FOLDER judges a kept copy of a run.
[vars]
variant = "peak"
power_mode = "func"
workload = "test=peak"
results = "build/flow/results/ihp-sg13g2/piave_pec/base"
layout = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Each rail is fed at its six TopMetal1 taps at the north and south die edges.
# The activity is averaged over the window that the workload's run prints: the
# second and third stripes up to the last dose for the peak, and 256 shifts of
# each group with every chain full of random data for the shift.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 278.04, 2.79], ["TopMetal1", 779.64, 2.79], ["TopMetal1", 1281.24, 2.79],
               ["TopMetal1", 278.04, 2481.93], ["TopMetal1", 779.64, 2481.93], ["TopMetal1", 1281.24, 2481.93]]
sources.VSS = [["TopMetal1", 303.12, 2.79], ["TopMetal1", 804.72, 2.79], ["TopMetal1", 1306.32, 2.79],
               ["TopMetal1", 303.12, 2481.93], ["TopMetal1", 804.72, 2481.93], ["TopMetal1", 1306.32, 2481.93]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["mbist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer; BIST shares the functional reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizer is bypassed and the tester drives the reset directly, with the clock stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched by placement"
