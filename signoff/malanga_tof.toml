include = "signoff/malanga_tof.limits.toml"
design = "design.json"
patience = 3

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/malanga_tof/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/malanga_tof/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/malanga_tof/$variant/6_final.gds"

[timing]
max_delay_ns = 8.51

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.write_gray"]
reason = "Gray write pointer of each link, two-flop synchroniser on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.drop_gray"]
reason = "Gray drop count of each link, two-flop synchroniser on core_clk behind a gate that opens while the synchronised drop parity flag differs from the parity of the counted value, for one edge after, and while the synchroniser's output differs from the counted value"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.drop_parity"]
reason = "drop parity flag of each link, toggled with every drop, two-flop synchroniser on the ungated core_clk; each level lasts at least one link period, which is longer than a core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.read_gray", "u_link*.read_binary[9]"]
reason = "Gray read pointer, two-flop synchroniser on each link clock; its top bit equals the binary pointer's, and synthesis merges the two registers. Its gate closes only once the last stage equals the write pointer, which the read pointer cannot pass"

[[crossing]]
scheme = "synchroniser"
from = ["link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n"]
to = ["u_link*.u_link_reset_sync.stage*"]
reason = "a link reset reaches the core side only through a two-flop synchroniser, as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "core reset pin: assertion and release both synchronised by two plain flops on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n", "ring_rst_n", "u_core_reset.stage", "u_mbist.bist_hold"]
reason = "asynchronous assertion, synchronised release: link hold (link reset, core reset, BIST hold) and core reset into three-flop link-side reset synchronisers, ring reset and the core's reset state into two-flop synchronisers on ring_clk; the BIST hold is the MBIST's busy register, which synthesis names after the bist_hold output"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "four-phase request, two-flop synchroniser on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
to = ["u_ring.u_ack_sync.stage*"]
reason = "four-phase acknowledge, two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "held by the ring node from before the request rises until the acknowledge is seen; the core reads them only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata", "u_registers.ack_status"]
reason = "held by the core from before the acknowledge rises until the request falls; the ring node reads them only after its synchronised acknowledge"

# SCAN
# Scan is added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MACROS
# The models are the kit's behavioural cores, with the BIST pins reported to the testbench's March C- check.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# POWER

[power]
workload = "test=workload"
# One feed point per rail at W/10, 3W/10, 5W/10, 7W/10 and 9W/10, mid-height, each on the
# nearest TopMetal1 strap of its net.
sources.VDD = [["TopMetal1", 390.33, 638.82], ["TopMetal1", 1156.98, 638.82], ["TopMetal1", 1923.63, 638.82],
               ["TopMetal1", 2690.28, 638.82], ["TopMetal1", 3456.93, 638.82]]
sources.VSS = [["TopMetal1", 376.33, 638.82], ["TopMetal1", 1142.98, 638.82], ["TopMetal1", 1909.63, 638.82],
               ["TopMetal1", 2676.28, 638.82], ["TopMetal1", 3442.93, 638.82]]

# FAULTS FOR THE OWN CHECKS

[[fault]]
name = "rotated_bank"
build = "FAULT_ODB=build/flow/results/ihp-sg13g2/malanga_tof/$variant/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/faults/rotate_bank.tcl"
command = "make check-floorplan CHECK_ODB=build/flow/results/ihp-sg13g2/malanga_tof/$variant/3_3_place_gp.odb"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/flow/results/ihp-sg13g2/malanga_tof/$variant/3_3_place_gp.odb"]

[[fault]]
name = "ungated_fifo"
build = "bash tests/faults/ungate_fifo.sh build/flow/results/ihp-sg13g2/malanga_tof/$variant/1_2_yosys.v"
command = "bash scripts/gating_share.sh build/flow/results/ihp-sg13g2/malanga_tof/$variant/1_2_yosys.v"
says = "GATING FAIL"
needs = ["build/flow/results/ihp-sg13g2/malanga_tof/$variant/1_2_yosys.v"]

[[fault]]
name = "out_valid_reset"
build = "bash tests/faults/drop_fifo_reset.sh"
command = "bash scripts/xprop_check.sh"
says = "XPROP FAIL"
