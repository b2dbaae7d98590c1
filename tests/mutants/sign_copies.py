#!/usr/bin/env python3
# usage: tests/mutants/sign_copies.py OUT_DIR, from the repository root
import sys
source = open("rtl/partition/ldpc_sign_unit.v").read()

def harness(text, name):
    text = text.replace("module ldpc_sign_unit (", "module %s (\n"
                        "    output wire         probe_forced,\n"
                        "    output wire         probe_held,\n"
                        "    output wire         probe_new_word,\n"
                        "    output wire         probe_p2_need,\n"
                        "    output wire         probe_cur_valid,\n"
                        "    output wire         probe_p2_word_valid,\n"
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
        "    assign probe_forced = block_any && !p2_read && !urgent;\n"
        "    assign probe_held = |(alloc & dirty);\n"
        "    assign probe_new_word = new_word;\n"
        "    assign probe_p2_need = p2_need;\n"
        "    assign probe_cur_valid = cur_valid;\n"
        "    assign probe_p2_word_valid = p2_word_valid;") + text[end:]
    for gated, enabled in (("always @(posedge slot_clk[g]) begin", "always @(posedge clk) if (load | put) begin"),
                           ("always @(posedge p2_clk) begin", "always @(posedge clk) if (p2_load) begin")):
        assert text.count(gated) == 1
        text = text.replace(gated, enabled)
    return text

def mutate(text, old, new):
    assert text.count(old) == 1
    return text.replace(old, new)

units = {}
units["orig"] = harness(source, "sign_orig")

# 93: the forced write-back also reads, at word register 0's address
units["m93"] = mutate(harness(source, "sign_m93"),
    "        end else if (block_any) begin\n            do_write = 1'b1;\n",
    "        end else if (block_any) begin\n            do_read = 1'b1;\n            do_write = 1'b1;\n")

# 101: the allocation flag is set in the cycles without a new word
units["m101"] = mutate(harness(source, "sign_m101"),
    "            if (new_word) begin\n"
    "                alloc[edge_reg] <= 1'b1;\n"
    "                read_pending[edge_reg] <= edge_fetch;\n"
    "            end\n",
    "            if (!new_word)\n"
    "                alloc[edge_reg] <= 1'b1;\n"
    "            if (new_word)\n"
    "                read_pending[edge_reg] <= edge_fetch;\n")

# 104: in the last step of the write-back search (o = 3, the current
# register) the dirty flag is taken with bit 1 of the index held at 1
units["m104"] = mutate(harness(source, "sign_m104"),
    "            if (dirty[scan_index] && complete[scan_index]) begin\n",
    "            if ((o == 3 ? dirty[{1'b1, scan_index[0]}] : dirty[scan_index]) && complete[scan_index]) begin\n")

# planted fault for the data proof: phase 2 never copies from a register that
# still holds its word, and reads the memory instead
units["fault"] = mutate(mutate(harness(source, "sign_fault"),
    "    wire         p2_read = p2_need && !hit_any;\n",
    "    wire         p2_read = p2_need;\n"),
    "    wire         p2_copy = p2_need && hit_any;\n",
    "    wire         p2_copy = 1'b0;\n")

# control view: new_word, p2_need and the phase-2 hits come from outside
def view(text, name):
    text = text.replace("module sign_%s (" % name, "module sign_%s_view (\n"
                        "    input  wire         view_new_word,\n"
                        "    input  wire         view_p2_need,\n"
                        "    input  wire [3:0]   view_hit,\n"
                        "    input  wire         view_edge_seen,\n"
                        "    input  wire [1:0]   view_slot_prev," % name, 1)
    for old, new in (("    wire         new_word = edge_valid && (!cur_valid || edge_word != cur_word);",
                      "    wire         new_word = view_new_word;"),
                     ("    wire         p2_need = p2_valid && (p2_first || !p2_word_valid || p2_word != p2_word_q);",
                      "    wire         p2_need = view_p2_need;"),
                     ("            hit[k] = dirty[k] && (word_tag[k] == p2_word);",
                      "            hit[k] = dirty[k] && view_hit[k];")):
        assert text.count(old) == 1
        text = text.replace(old, new)
    # mutant 101 sets the allocation flag a cycle late and keeps it on the
    # current register, so the lemmas on that flag are left out for it
    lemmas = open("tests/mutants/sign_port_lemmas.v").read()
    if name == "m101":
        old = "dirty == 4'd0 && complete == 4'd0 && alloc == 4'd0 && read_pending == 4'd0"
        assert lemmas.count(old) == 1
        lemmas = lemmas.replace(old, "dirty == 4'd0 && complete == 4'd0")
        lemmas = "\n".join(line for line in lemmas.split("\n") if "alloc" not in line)
    end = text.rindex("endmodule")
    return text[:end] + lemmas + text[end:]

def lemmas_for(name):
    lemmas = open("tests/mutants/sign_port_lemmas.v").read()
    if name == "m101":
        old = "dirty == 4'd0 && complete == 4'd0 && alloc == 4'd0 && read_pending == 4'd0"
        lemmas = lemmas.replace(old, "dirty == 4'd0 && complete == 4'd0")
        lemmas = "\n".join(line for line in lemmas.split("\n") if "alloc" not in line)
    return lemmas

# the unit itself with the control lemmas assumed, which the control proof
# and the view lemma justify, for the data proof
def assumed(text, name):
    text = text.replace("module sign_%s (" % name, "module sign_%s_assumed (\n"
                        "    input  wire         view_edge_seen,\n"
                        "    input  wire [1:0]   view_slot_prev," % name, 1)
    lemmas = lemmas_for(name).replace("assert (", "assume (")
    end = text.rindex("endmodule")
    return text[:end] + lemmas + text[end:]

# the same with the lemmas of the data proof, which follow the tracked sign
# through the registers, the memory and the phase-2 register
def data(text, name):
    text = text.replace("module sign_%s (" % name, "module sign_%s_data (\n"
                        "    input  wire         view_edge_seen,\n"
                        "    input  wire [1:0]   view_slot_prev,\n"
                        "    input  wire [7:0]   data_track,\n"
                        "    input  wire         data_reference,\n"
                        "    input  wire         data_memory,\n"
                        "    input  wire         data_read_hit,\n"
                        "    input  wire         data_read_bit,\n"
                        "    input  wire [5:1]   data_put_pipe,\n"
                        "    input  wire [4:1]   data_fetch_pipe,\n"
                        "    input  wire         data_put_seen,\n"
                        "    input  wire         data_edge_seen,\n"
                        "    input  wire [7:0]   data_edge_prev,\n"
                        "    input  wire         data_fetch_prev,\n"
                        "    input  wire         data_iter_known,\n"
                        "    input  wire [7:0]   data_iter_last,\n"
                        "    input  wire         data_p2_due,\n"
                        "    input  wire [2:0]   data_since_track,\n"
                        "    input  wire         data_run_fresh,\n"
                        "    input  wire         data_p2_check,\n"
                        "    input  wire         data_p2_expect,\n"
                        "    input  wire [5:0]   data_lane," % name, 1)
    lemmas = lemmas_for(name).replace("assert (", "assume (")
    lemmas += open("tests/mutants/sign_data_lemmas.v").read()
    end = text.rindex("endmodule")
    return text[:end] + lemmas + text[end:]

for name, text in units.items():
    open("%s/sign_%s.v" % (sys.argv[1], name), "w").write(text)
    open("%s/sign_%s_view.v" % (sys.argv[1], name), "w").write(view(text, name))
    open("%s/sign_%s_assumed.v" % (sys.argv[1], name), "w").write(assumed(text, name))
    open("%s/sign_%s_data.v" % (sys.argv[1], name), "w").write(data(text, name))
