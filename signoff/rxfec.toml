include = "signoff/rxfec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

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

# Spare cells
# The spare groups enter the netlist after global placement (flow/spares.tcl), so files.synth holds none
# and the final netlist that structure, equiv and rtl read holds every one. Their inputs are tied, their
# outputs drive nothing and the spare flops hold their reset asserted, so they need no [[allow]] entry and
# no [[inserted]] hold. On the placed trials equiv and rtl passed with the spares in, before their flops had a
# clock, and structure passed once the flops hung on core_clk (run spare-1).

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
