#!/bin/sh
# usage: tests/mutants/sign_word_proof.sh [free_edge], from the repository root
#
# The sign unit's cur_word is read only by new_word, and only where cur_valid
# is set. This proves, for ldpc_sign_unit and for a copy that loads cur_word
# in every cycle out of reset, that cur_valid implies cur_word equal to the
# word of the edge index taken at the previous edge, with the edge index
# changing only as the sequencer and the partition's command registers let
# it. Both copies then compute the same new_word in every cycle. The copies
# read the sign memory's data from a free input, and their per-slot clock
# gates are written as enables (they hold no register of the property). With
# free_edge the edge index may change at any edge, and the proof of the
# original must fail.
set -e
mode=${1:-sequencer}
out=build/mutants/sign_word_$mode
rm -rf $out
mkdir -p $out

python3 - rtl/partition/ldpc_sign_unit.v $out <<'PY'
import sys
source = open(sys.argv[1]).read()

def harness(text, name):
    text = text.replace("module ldpc_sign_unit (", "module %s (\n"
                        "    output wire         probe_cur_valid,\n"
                        "    output wire [5:0]   probe_cur_word,\n"
                        "    output wire         ram_ce,\n"
                        "    output wire         ram_we,\n"
                        "    output wire [5:0]   ram_addr,\n"
                        "    output wire [255:0] ram_wdata,\n"
                        "    input  wire [255:0] ram_rdata," % name, 1)
    start = text.index("    ldpc_ram_64x256 u_signs (")
    end = text.index(");", start) + 2
    text = text[:start] + (
        "    assign ram_ce = p2_read | do_read | do_write;\n"
        "    assign ram_we = !p2_read && do_write;\n"
        "    assign ram_addr = p2_read ? p2_word : (do_read ? alloc_tag[do_read_index] : word_tag[do_write_index]);\n"
        "    assign ram_wdata = picked;\n"
        "    assign sign_rdata = ram_rdata;\n"
        "    assign probe_cur_valid = cur_valid;\n"
        "    assign probe_cur_word = cur_word;") + text[end:]
    for gated, enabled in (("always @(posedge slot_clk[g]) begin", "always @(posedge clk) if (load | put) begin"),
                           ("always @(posedge p2_clk) begin", "always @(posedge clk) if (p2_load) begin")):
        assert text.count(gated) == 1
        text = text.replace(gated, enabled)
    return text

original = harness(source, "sign_orig")
mutant = harness(source, "sign_mut")
old = ("            if (new_word) begin\n"
       "                cur_valid <= 1'b1;\n"
       "                cur_word <= edge_word;\n"
       "                cur_index <= edge_reg;\n"
       "            end")
new = ("            cur_word <= edge_word;\n"
       "            if (new_word) begin\n"
       "                cur_valid <= 1'b1;\n"
       "                cur_index <= edge_reg;\n"
       "            end")
assert mutant.count(old) == 1
mutant = mutant.replace(old, new)
open(sys.argv[2] + "/sign_orig.v", "w").write(original)
open(sys.argv[2] + "/sign_mut.v", "w").write(mutant)
PY

define=""
[ "$mode" = free_edge ] && define="-DFREE_EDGE"
status=0
for unit in orig mut; do
    cat > $out/$unit.sby <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv ldpc_clock_gate.v ICGx1_ASAP7_75t_R.v
read_verilog sign_$unit.v
read_verilog -formal -DUNIT=sign_$unit $define sign_word_lemma.sv
prep -top sign_word_lemma
flatten
memory_map
opt -fast
setundef -zero -init
setundef -zero
opt -fast

[files]
$PWD/rtl/common/ldpc_clock_gate.v
$PWD/tests/models/ICGx1_ASAP7_75t_R.v
$PWD/$out/sign_$unit.v
$PWD/tests/mutants/sign_word_lemma.sv
SBY
    (cd $out && sby -f $unit.sby > $unit.log 2>&1) || true
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $out/$unit.log | tail -1)
    echo "sign_word_proof $mode $unit: ${verdict:-no verdict} ($out/$unit.log)"
    [ "$verdict" = PASS ] || status=1
done
exit $status
