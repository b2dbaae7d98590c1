#!/bin/sh
# usage: tests/mutants/fetch_iter_proof.sh [short_layers|every_edge|reach], from the repository root
#
# Partition mutant 95: the layer state is fetched at the first edge of every
# layer, iteration 1 included. This builds a miter of two copies of
# ldpc_layer_state, one fetched as the partition does and one in every
# iteration, fed by one edge stream through the partition's pipeline, with
# the minima memories cut out. The control step (PDR) proves from a start of
# zeros that no store of either copy is cut short, that the original reads
# only where the other copy reads too and never a word whose store is still
# running in either, so that both memories hold the same word at every read
# of the original, and that both copies run the original's fetches in step.
# The data step (k-induction) assumes those checks and proves that the
# outputs agree where the lanes use them. The edge stream follows the
# sequencer's rules (see fetch_iter_miter.sv). The gated registers are
# written with enables. With short_layers, layers of 4 entries may follow
# each other, and the control step must fail; with every_edge, old_state is
# compared in iteration 1 too, and the data step must fail. reach covers a
# fetching layer after one that only the mutant fetched.
set -e
mode=${1:-sequencer}
out=build/mutants/fetch_iter_$mode
rm -rf $out
mkdir -p $out

python3 - rtl/partition/ldpc_layer_state.v $out <<'PY'
import sys
source = open(sys.argv[1]).read()

def harness(text, name):
    text = text.replace("module ldpc_layer_state #(", "module %s #(" % name, 1)
    text = text.replace("    input  wire                 clk,", "    output wire [2:0]           probe_left,\n"
                        "    output wire [3:0]           probe_layer,\n"
                        "    output wire [2:0]           probe_land,\n"
                        "    output wire [719:0]         probe_stage,\n"
                        "    output wire [959:0]         probe_active,\n"
                        "    output wire [959:0]         probe_run,\n"
                        "    output wire                 ram_ce,\n"
                        "    output wire                 ram_we,\n"
                        "    output wire [5:0]           ram_addr,\n"
                        "    output wire [255:0]         ram_wdata,\n"
                        "    input  wire [255:0]         ram_rdata,\n"
                        "    input  wire                 clk,", 1)
    start = text.index("    ldpc_ram_64x256 u_minima (")
    end = text.index(");", start) + 2
    text = text[:start] + (
        "    assign ram_ce = fetch_now | store_now;\n"
        "    assign ram_we = store_now;\n"
        "    assign ram_addr = fetch_now ? fetch_addr : store_addr;\n"
        "    assign ram_wdata = minima_wdata;\n"
        "    assign minima_rdata = ram_rdata;\n"
        "    assign probe_left = store_left;\n"
        "    assign probe_layer = store_layer;\n"
        "    assign probe_land = land_count;\n"
        "    assign probe_stage = {stage_q2, stage_q1, stage_q0};\n"
        "    assign probe_active = active_state;\n"
        "    assign probe_run = run_q;") + text[end:]
    for gated, enable in (("stage_clk[0]", "stage_load[0]"), ("stage_clk[1]", "stage_load[1]"),
                          ("stage_clk[2]", "stage_load[2]"), ("active_clk", "old_first"),
                          ("run_clk", "run_valid"), ("final_clk", "final_load")):
        line = "always @(posedge %s) begin" % gated
        assert text.count(line) == 1
        text = text.replace(line, "always @(posedge clk) if (%s) begin" % enable)
    return text

open(sys.argv[2] + "/layer_orig.v", "w").write(harness(source, "layer_orig"))
PY

# control: PDR on the miter with its control checks
define=""
[ "$mode" = short_layers ] && define="-DSHORT_LAYERS"
yosys -l $out/yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
read_verilog $out/layer_orig.v
read_verilog -formal $define tests/mutants/fetch_iter_miter.sv
prep -top fetch_iter_miter
flatten
opt_clean
setundef -zero -init
opt -fast
formalff -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
chformal -lower
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $out/miter.aig
" > /dev/null 2>&1
# latch correspondence first, so that the two copies share their state, then
# property-directed reachability on what is left
yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; scorr; print_stats; pdr -T 600; write_cex -a $out/cex.aiw" \
    > $out/abc.log 2>&1 || true
if grep -q "Property proved" $out/abc.log; then
    echo "fetch_iter_proof $mode control: proved ($out/abc.log)"
else
    if grep -q "was asserted in frame" $out/abc.log; then
        echo "fetch_iter_proof $mode control: fails, counterexample in $out/cex.aiw"
    else
        echo "fetch_iter_proof $mode control: undecided ($out/abc.log)"
    fi
    exit 1
fi

# data: k-induction (SymbiYosys, smtbmc with yices) with the control checks
# assumed and the data lemmas asserted, which makes them inductive in one step
prove=prove
depth=3
[ "$mode" = every_edge ] && define="-DEVERY_EDGE" && depth=16
[ "$mode" = reach ] && define="-DREACH" && prove=cover && depth=32
cat > $out/data.sby <<SBY
[options]
mode $prove
depth $depth

[engines]
smtbmc yices

[script]
read_verilog -sv ldpc_clock_gate.v ICGx1_ASAP7_75t_R.v
read_verilog layer_orig.v
read_verilog -formal -DDATA $define fetch_iter_miter.sv
prep -top fetch_iter_miter
flatten
memory_map
opt -fast
setundef -zero -init
setundef -anyseq
opt -fast

[files]
$PWD/rtl/common/ldpc_clock_gate.v
$PWD/tests/models/ICGx1_ASAP7_75t_R.v
$PWD/$out/layer_orig.v
$PWD/tests/mutants/fetch_iter_miter.sv
SBY
(cd $out && timeout 900 sby -f data.sby > data.log 2>&1) || true
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $out/data.log | tail -1)
case $verdict in
    PASS) [ "$mode" = reach ] && echo "fetch_iter_proof $mode data: reached ($out/data.log)" && exit 0
          echo "fetch_iter_proof $mode data: proved ($out/data.log)"; exit 0 ;;
    FAIL) echo "fetch_iter_proof $mode data: fails, counterexample in $out/data/engine_0" ;;
    *) echo "fetch_iter_proof $mode data: undecided ($out/data.log)" ;;
esac
exit 1
