include = "signoff/loach_pfe.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/loach_pfe/base/1_2_yosys.v"
odb = "build/tapeout/flow/results/asap7/loach_pfe/base/6_final.odb"
gds = "build/tapeout/flow/results/asap7/loach_pfe/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/loach_pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loach_pfe_shift.sdc"]

# The shift constraints keep the functional budgets on the functional ports, so
# that a shift-mode timing of those ports is no easier than in func.
[[timing.port]]
name = "fold*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "native*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "merged*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

# Scan ports carry no budget in the specification. In func they are held to the fold and merged
# budgets (chain 15, on ring_clk, has the ring ports' 3.2 ns, which is no easier), and in shift
# to 40% of the scan_clk period each way.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, and scan_en is 0 in functional mode"

# The start is the release 1.2 finished layout as make rebuilds it, which the stage's guard
# compares with the released netlist. Fill and decap cells that give their sites to new cells are
# not counted as cells here.
[frozen]
start = "build/eco/flow/results/asap7/loach_pfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_SDFHx1_*"]
reason = "the 128 spare flops are new registers with their clock pins tied low, outside every clock tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 919

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[rebuilt]]
committed = "eco/tapeout_views/loach_pfe.lef"
built = "build/tapeout/views/loach_pfe.lef"

[[rebuilt]]
committed = "eco/tapeout_views/loach_pfe_*.lib"
built = "build/tapeout/views/loach_pfe_*.lib"

[[rebuilt]]
committed = "eco/tapeout_views/loach_pfe_*.sdc"
built = "build/tapeout/views/loach_pfe_*.sdc"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on assertion and release in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.snap_ack", "u_config.stale", "u_ring_node.cfg_toggle", "u_ring_node.snap_req"]
reason = "single-bit handshake, flag and load toggle, each through a two-flop synchronizer in the receiving domain (crossing notes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status"]
reason = "pipe status, eight independent levels, each through its own two-flop synchronizer in the ring node (crossing notes)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_enable", "u_ring_node.cfg_quantum_fold", "u_ring_node.cfg_quantum_native"]
to = ["u_config.enable", "u_config.quantum_fold", "u_config.quantum_native"]
reason = "ring registers held while the load toggle is synchronized; the core copies them only on a synchronized toggle change"

[[crossing]]
scheme = "qualified"
from = ["u_config.snap_hold"]
to = ["u_ring_node.copy"]
reason = "snapshot words held in the core from the copy until the next command; the ring loads them only after the synchronized acknowledge"

[power]
workload = "test=workload"
# The chip's bumps sit at a 40 um pitch for each rail, VSS 20 um east of VDD, in rows at
# y = 20, 60, 100, 140 and 180 um of the die, and each lands on the nearest M9 strap of its net
# (VDD straps centred at x = 8.48 + 10.8k, VSS at 3.08 + 10.8k). A bump's 10 um pad meets its
# strap over 10 um, given as five feed points 2 um apart along the strap (integration notes,
# section Power). The rows at y = 20 and 180 lie over the four macro clusters.
sources.VDD = [["M9", 19.28, 16.0], ["M9", 19.28, 18.0], ["M9", 19.28, 20.0], ["M9", 19.28, 22.0], ["M9", 19.28, 24.0], ["M9", 62.48, 16.0], ["M9", 62.48, 18.0], ["M9", 62.48, 20.0], ["M9", 62.48, 22.0], ["M9", 62.48, 24.0], ["M9", 94.88, 16.0], ["M9", 94.88, 18.0], ["M9", 94.88, 20.0], ["M9", 94.88, 22.0], ["M9", 94.88, 24.0], ["M9", 138.08, 16.0], ["M9", 138.08, 18.0], ["M9", 138.08, 20.0], ["M9", 138.08, 22.0], ["M9", 138.08, 24.0], ["M9", 19.28, 56.0], ["M9", 19.28, 58.0], ["M9", 19.28, 60.0], ["M9", 19.28, 62.0], ["M9", 19.28, 64.0], ["M9", 62.48, 56.0], ["M9", 62.48, 58.0], ["M9", 62.48, 60.0], ["M9", 62.48, 62.0], ["M9", 62.48, 64.0], ["M9", 94.88, 56.0], ["M9", 94.88, 58.0], ["M9", 94.88, 60.0], ["M9", 94.88, 62.0], ["M9", 94.88, 64.0], ["M9", 138.08, 56.0], ["M9", 138.08, 58.0], ["M9", 138.08, 60.0], ["M9", 138.08, 62.0], ["M9", 138.08, 64.0], ["M9", 19.28, 96.0], ["M9", 19.28, 98.0], ["M9", 19.28, 100.0], ["M9", 19.28, 102.0], ["M9", 19.28, 104.0], ["M9", 62.48, 96.0], ["M9", 62.48, 98.0], ["M9", 62.48, 100.0], ["M9", 62.48, 102.0], ["M9", 62.48, 104.0], ["M9", 94.88, 96.0], ["M9", 94.88, 98.0], ["M9", 94.88, 100.0], ["M9", 94.88, 102.0], ["M9", 94.88, 104.0], ["M9", 138.08, 96.0], ["M9", 138.08, 98.0], ["M9", 138.08, 100.0], ["M9", 138.08, 102.0], ["M9", 138.08, 104.0], ["M9", 19.28, 136.0], ["M9", 19.28, 138.0], ["M9", 19.28, 140.0], ["M9", 19.28, 142.0], ["M9", 19.28, 144.0], ["M9", 62.48, 136.0], ["M9", 62.48, 138.0], ["M9", 62.48, 140.0], ["M9", 62.48, 142.0], ["M9", 62.48, 144.0], ["M9", 94.88, 136.0], ["M9", 94.88, 138.0], ["M9", 94.88, 140.0], ["M9", 94.88, 142.0], ["M9", 94.88, 144.0], ["M9", 138.08, 136.0], ["M9", 138.08, 138.0], ["M9", 138.08, 140.0], ["M9", 138.08, 142.0], ["M9", 138.08, 144.0], ["M9", 19.28, 176.0], ["M9", 19.28, 178.0], ["M9", 19.28, 180.0], ["M9", 19.28, 182.0], ["M9", 19.28, 184.0], ["M9", 62.48, 176.0], ["M9", 62.48, 178.0], ["M9", 62.48, 180.0], ["M9", 62.48, 182.0], ["M9", 62.48, 184.0], ["M9", 94.88, 176.0], ["M9", 94.88, 178.0], ["M9", 94.88, 180.0], ["M9", 94.88, 182.0], ["M9", 94.88, 184.0], ["M9", 138.08, 176.0], ["M9", 138.08, 178.0], ["M9", 138.08, 180.0], ["M9", 138.08, 182.0], ["M9", 138.08, 184.0]]
sources.VSS = [["M9", 35.48, 16.0], ["M9", 35.48, 18.0], ["M9", 35.48, 20.0], ["M9", 35.48, 22.0], ["M9", 35.48, 24.0], ["M9", 78.68, 16.0], ["M9", 78.68, 18.0], ["M9", 78.68, 20.0], ["M9", 78.68, 22.0], ["M9", 78.68, 24.0], ["M9", 121.88, 16.0], ["M9", 121.88, 18.0], ["M9", 121.88, 20.0], ["M9", 121.88, 22.0], ["M9", 121.88, 24.0], ["M9", 165.08, 16.0], ["M9", 165.08, 18.0], ["M9", 165.08, 20.0], ["M9", 165.08, 22.0], ["M9", 165.08, 24.0], ["M9", 35.48, 56.0], ["M9", 35.48, 58.0], ["M9", 35.48, 60.0], ["M9", 35.48, 62.0], ["M9", 35.48, 64.0], ["M9", 78.68, 56.0], ["M9", 78.68, 58.0], ["M9", 78.68, 60.0], ["M9", 78.68, 62.0], ["M9", 78.68, 64.0], ["M9", 121.88, 56.0], ["M9", 121.88, 58.0], ["M9", 121.88, 60.0], ["M9", 121.88, 62.0], ["M9", 121.88, 64.0], ["M9", 165.08, 56.0], ["M9", 165.08, 58.0], ["M9", 165.08, 60.0], ["M9", 165.08, 62.0], ["M9", 165.08, 64.0], ["M9", 35.48, 96.0], ["M9", 35.48, 98.0], ["M9", 35.48, 100.0], ["M9", 35.48, 102.0], ["M9", 35.48, 104.0], ["M9", 78.68, 96.0], ["M9", 78.68, 98.0], ["M9", 78.68, 100.0], ["M9", 78.68, 102.0], ["M9", 78.68, 104.0], ["M9", 121.88, 96.0], ["M9", 121.88, 98.0], ["M9", 121.88, 100.0], ["M9", 121.88, 102.0], ["M9", 121.88, 104.0], ["M9", 165.08, 96.0], ["M9", 165.08, 98.0], ["M9", 165.08, 100.0], ["M9", 165.08, 102.0], ["M9", 165.08, 104.0], ["M9", 35.48, 136.0], ["M9", 35.48, 138.0], ["M9", 35.48, 140.0], ["M9", 35.48, 142.0], ["M9", 35.48, 144.0], ["M9", 78.68, 136.0], ["M9", 78.68, 138.0], ["M9", 78.68, 140.0], ["M9", 78.68, 142.0], ["M9", 78.68, 144.0], ["M9", 121.88, 136.0], ["M9", 121.88, 138.0], ["M9", 121.88, 140.0], ["M9", 121.88, 142.0], ["M9", 121.88, 144.0], ["M9", 165.08, 136.0], ["M9", 165.08, 138.0], ["M9", 165.08, 140.0], ["M9", 165.08, 142.0], ["M9", 165.08, 144.0], ["M9", 35.48, 176.0], ["M9", 35.48, 178.0], ["M9", 35.48, 180.0], ["M9", 35.48, 182.0], ["M9", 35.48, 184.0], ["M9", 78.68, 176.0], ["M9", 78.68, 178.0], ["M9", 78.68, 180.0], ["M9", 78.68, 182.0], ["M9", 78.68, 184.0], ["M9", 121.88, 176.0], ["M9", 121.88, 178.0], ["M9", 121.88, 180.0], ["M9", 121.88, 182.0], ["M9", 121.88, 184.0], ["M9", 165.08, 176.0], ["M9", 165.08, 178.0], ["M9", 165.08, 180.0], ["M9", 165.08, 182.0], ["M9", 165.08, 184.0]]

# The mutants are drawn in the top alone, so a bench of the top is the only kind that can catch
# one. This one runs every native port past 2^24 transfers, where the counters' carries up to bit
# 24 act, and reads the counters at each power of two. It takes about 30 s.
[[extra_bench]]
top = "loach_pfe_count_tb"
files = ["build/eco/src/tb/pfe_model.sv", "build/eco/src/tb/loach_pfe_count_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"

[[fault]]
name = "gate_source3_test_enable"
patch = "tests/cases/gate_source3_test_enable.patch"
command = "make -f tests/faults.mk gate-check"
says = "GATE CHECK source 3 clock ran while the source was empty"

[[fault]]
name = "gate_source2_valid"
patch = "tests/cases/gate_source2_valid.patch"
command = "make -f tests/faults.mk gate-check"
says = "GATE CHECK source 2 clock ran while the source was empty"

[[fault]]
name = "gate_dest0_test_enable"
patch = "tests/cases/gate_dest0_test_enable.patch"
command = "make -f tests/faults.mk gate-check"
says = "GATE CHECK destination 0 clock ran"

[[fault]]
name = "counter_carry_bit24"
patch = "tests/cases/counter_carry_bit24.patch"
command = "make -f tests/faults.mk counter-proof"
says = "failed assertion pfe_config_count_proof"

[[fault]]
name = "counter_carry_bit21"
patch = "tests/cases/counter_carry_bit21.patch"
command = "make -f tests/faults.mk counter-proof"
says = "failed assertion pfe_config_count_proof"

[[fault]]
name = "skid_reset_removed"
patch = "tests/cases/skid_reset_removed.patch"
command = "make -f tests/faults.mk reset-xcheck-together"
says = "XCHECK unknown control outputs"

[[fault]]
name = "core_reset_early"
patch = "tests/cases/core_reset_early.patch"
command = "make -f tests/faults.mk reset-xcheck-together"
says = "XCHECK unknown control outputs"

[[fault]]
name = "grid_one_bump"
build = "cp tests/cases/grid_one_bump.toml signoff/loach_pfe.toml"
command = "make -f tests/faults.mk grid-ir-placed"
says = "GRID IR FAIL VDD drop"
needs = ["build/flow/results/asap7/loach_pfe/base/3_place.odb"]

[[fault]]
name = "drop_chain_flop"
build = "openroad -no_init -exit -threads 4 tests/cases/drop_chain_flop.tcl"
command = "make -f tests/faults.mk floorplan-check-placed"
says = "scan flops are on no chain"
needs = ["build/flow/results/asap7/loach_pfe/base/2_floorplan.odb", "build/flow/results/asap7/loach_pfe/base/3_place.odb"]

[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_chain_cut.sed build/flow/results/asap7/loach_pfe/base/6_final.v"
command = "make -f tests/faults.mk scan-shift-final"
says = "SCAN SHIFT MISS"
needs = ["build/flow/results/asap7/loach_pfe/base/6_final.v", "build/flow/results/asap7/loach_pfe/base/scan_chains.txt"]

[[fault]]
name = "trunk_plan_latency"
build = "sed -i -f tests/cases/trunk_plan_latency.sed flow/trunk_plan.tcl"
command = "make -f tests/faults.mk clock-report-final"
says = "FAIL u_gate_dest3 arrives at"
needs = ["build/flow/results/asap7/loach_pfe/base/6_final.odb", "build/flow/results/asap7/loach_pfe/base/6_final.spef"]

[[fault]]
name = "spare_input_floating"
build = "SPARE_CUT_INPUT=build/tapeout/flow/results/asap7/loach_pfe/base/6_final.odb SPARE_CUT_OUTPUT=build/tapeout/flow/results/asap7/loach_pfe/base/6_final.odb openroad -no_init -exit -threads 2 eco/spare_cut.tcl"
command = "make -f tests/faults.mk spare-check-final"
says = "spare_00_NAND2x1_0/A is not tied within its group"
needs = ["build/tapeout/flow/results/asap7/loach_pfe/base/6_final.odb"]
