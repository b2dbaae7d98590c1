#!/bin/sh
# usage: tests/mutants/store_reset_proof.sh [early_fetch], from the repository root
#
# Partition mutant 98: the layer state's store counter leaves reset at 1, so
# one store of word 3 of layer 0 follows reset. This builds a miter of
# ldpc_layer_state against that copy, with the minima memory cut out and its
# pins compared, and proves from a start of zeros that the pins agree but
# for that store, that the word it leaves different is written again by both
# before either reads it, and that every output agrees. The fetch and store
# commands follow the rules that the sequencer and the partition's command
# registers give them (see store_reset_miter.sv). The gated registers are
# written with enables. With early_fetch a fetch may come before layer 0 of
# the first iteration has been stored, and the proof must fail.
set -e
mode=${1:-sequencer}
out=build/mutants/store_reset_$mode
rm -rf $out
mkdir -p $out

python3 - rtl/partition/ldpc_layer_state.v $out <<'PY'
import sys
source = open(sys.argv[1]).read()

def harness(text, name):
    text = text.replace("module ldpc_layer_state #(", "module %s #(" % name, 1)
    text = text.replace("    input  wire                 clk,", "    output wire                 ram_ce,\n"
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
        "    assign minima_rdata = ram_rdata;") + text[end:]
    for gated, enable in (("stage_clk[0]", "stage_load[0]"), ("stage_clk[1]", "stage_load[1]"),
                          ("stage_clk[2]", "stage_load[2]"), ("active_clk", "old_first"),
                          ("run_clk", "run_valid"), ("final_clk", "final_load")):
        line = "always @(posedge %s) begin" % gated
        assert text.count(line) == 1
        text = text.replace(line, "always @(posedge clk) if (%s) begin" % enable)
    return text

original = harness(source, "layer_orig")
mutant = harness(source, "layer_mut")
old = "            store_left <= 3'd0;\n            store_layer <= 4'd0;"
assert mutant.count(old) == 1
mutant = mutant.replace(old, "            store_left <= 3'd1;\n            store_layer <= 4'd0;")
open(sys.argv[2] + "/layer_orig.v", "w").write(original)
open(sys.argv[2] + "/layer_mut.v", "w").write(mutant)
PY

define=""
[ "$mode" = early_fetch ] && define="-DEARLY_FETCH"
yosys -l $out/yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
read_verilog $out/layer_orig.v $out/layer_mut.v
read_verilog -formal $define tests/mutants/store_reset_miter.sv
prep -top store_reset_miter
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
    echo "store_reset_proof $mode: proved ($out/abc.log)"
    exit 0
fi
if grep -q "was asserted in frame" $out/abc.log; then
    echo "store_reset_proof $mode: fails, counterexample in $out/cex.aiw"
else
    echo "store_reset_proof $mode: undecided ($out/abc.log)"
fi
exit 1
