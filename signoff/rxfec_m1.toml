include = "signoff/rxfec.limits.toml"
# Metal revision 1, the patched copy that make builds
design = "$m1/design.json"

[vars]
# Patched copy, the revision's flow folder and its final database
m1 = "build/m1"
m1_flow = "$m1/flow"
final_odb = "$m1_flow/9_final.odb"
# Clock figures of release 1.3's archive, which make m1-base-clocks measures with this configuration
# and --only clocks, for -D. The defaults name no figure, so a run without them fails its clock goals.
base_clock_latency_ns = "archive_clock_latency_ns"
base_clock_skew_ns = "archive_clock_skew_ns"
base_clock_slew_ps = "archive_clock_slew_ps"

[files]
synth = "$m1/flow/1_synth.v"
odb = "$final_odb"
gds = "$m1_flow/9_final.gds"

# Frozen base
# Release 1.3's archived database, as eco/m1/eco.tcl decompresses it after checking its sha256.
# The revision rewires spare cells on Metal1 to Metal5 only, so the supply straps on TopMetal1 and
# their vias stay too.
[frozen]
start = "$m1_flow/base.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Clock figures no worse than the archive's
# A rewired net loads the clock wires beside it, which moved the mean latency by 0.4 fs in a trial
# on release 1.2, so each figure may grow by half a picosecond, below the clock report's precision.
# The command gives no figure of the rule report, and make m1-rules holds its three counts at zero.
[[goal]]
figure = "clock_latency_over_base_ns"
value = "clock_latency_ns - $base_clock_latency_ns"
max = 0.0005

[[goal]]
figure = "clock_skew_over_base_ns"
value = "clock_skew_ns - $base_clock_skew_ns"
max = 0.0005

[[goal]]
figure = "clock_slew_over_base_ps"
value = "clock_slew_ps - $base_clock_slew_ps"
max = 0.5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfec_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The flow platform's copy of this view gives A_DOUT a max_capacitance of 6.4e-14 pF; the kit's own has 0.064 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request"]
reason = "request level of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data"]
reason = "held stable while the request is high and captured by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.access_acknowledge"]
reason = "acknowledge level of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
reason = "held stable while the acknowledge is high and captured by the synchronized acknowledge"

# Resets
# Shift mode holds both resets inactive by case analysis, so only function mode has reset crossings.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through two-stage synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after global placement"

# Port budgets in the modes that the specification leaves out
# Scan ports in function mode carry no data; they keep the decoded output's budget so every chain end stays timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Functional ports in shift mode keep their function-mode budgets
[[timing.port]]
name = "car_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
