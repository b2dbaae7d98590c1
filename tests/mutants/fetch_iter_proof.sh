#!/bin/sh
# usage: tests/mutants/fetch_iter_proof.sh [short_layers], from the repository root
#
# Partition mutant 95: the layer state is fetched at the first edge of every
# layer, iteration 1 included. This builds a miter of two copies of
# ldpc_layer_state, one fetched as the partition does and one in every
# iteration, fed by one edge stream through the partition's pipeline, with
# the minima memories cut out. It proves from a start of zeros that no store
# of either copy is cut short, that the original reads only where the other
# copy reads too and never a word whose store is still running in either, so
# that both memories hold the same word at every read of the original, and
# that the outputs agree where the lanes use them. The edge stream follows
# the sequencer's rules (see fetch_iter_miter.sv). The gated registers are
# written with enables. With short_layers, layers of 4 entries may follow
# each other, and the proof must fail.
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
        "    assign probe_layer = store_layer;") + text[end:]
    for gated, enable in (("stage_clk[0]", "stage_load[0]"), ("stage_clk[1]", "stage_load[1]"),
                          ("stage_clk[2]", "stage_load[2]"), ("active_clk", "old_first"),
                          ("run_clk", "run_valid"), ("final_clk", "final_load")):
        line = "always @(posedge %s) begin" % gated
        assert text.count(line) == 1
        text = text.replace(line, "always @(posedge clk) if (%s) begin" % enable)
    return text

open(sys.argv[2] + "/layer_orig.v", "w").write(harness(source, "layer_orig"))
PY

define=""
[ "$mode" = short_layers ] && define="-DSHORT_LAYERS"
[ "$mode" = outputs ] && define="-DOUTPUTS"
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
yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; scorr; print_stats; pdr; write_cex -a $out/cex.aiw" \
    > $out/abc.log 2>&1
if grep -q "Property proved" $out/abc.log; then
    echo "fetch_iter_proof $mode: proved ($out/abc.log)"
    exit 0
fi
if grep -q "was asserted in frame" $out/abc.log; then
    echo "fetch_iter_proof $mode: fails, counterexample in $out/cex.aiw"
else
    echo "fetch_iter_proof $mode: undecided ($out/abc.log)"
fi
exit 1
