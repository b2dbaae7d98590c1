#!/usr/bin/env bash
# usage: tests/scan/run.sh [--self-check] LEVEL NETLIST [PARTITION_NETLIST]
# Each netlist's chain list is the scan_chains.txt beside it.
set -euo pipefail

self_check=0
if [ "${1:-}" = "--self-check" ]; then
    self_check=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: $0 [--self-check] LEVEL NETLIST [PARTITION_NETLIST]" >&2
    exit 2
fi
level=$1
netlist=$(realpath "$2")
partition_netlist=
if [ "$level" = ldpc_top ]; then
    if [ $# -lt 3 ]; then
        echo "scan: the top needs the partition netlist as well" >&2
        exit 2
    fi
    partition_netlist=$(realpath "$3")
elif [ "$level" != ldpc_partition ]; then
    echo "scan: LEVEL is ldpc_partition or ldpc_top" >&2
    exit 2
fi
script=$(realpath "$0")
cd "$(dirname "$0")/../.."
out=${SCAN_OUT:-build/scan/$level}
mkdir -p "$out"

# The broken copy swaps the scan inputs of two flops, so that every flop
# stays on a chain and only the shift can show the fault.
if [ $self_check = 1 ]; then
    broken=$out/broken/$(basename "$netlist")
    mkdir -p "$out/broken"
    cp "$(dirname "$netlist")/scan_chains.txt" "$out/broken/"
    inputs=$(grep -c '\.SI(' "$netlist")
    awk -v first=2 -v second=$((inputs / 2)) '
        /\.SI\(/ {
            count++
            if (count == first) a = NR
            if (count == second) b = NR
        }
        { text[NR] = $0 }
        END {
            match(text[a], /\.SI\([^()]*\)/)
            pin_a = substr(text[a], RSTART, RLENGTH)
            match(text[b], /\.SI\([^()]*\)/)
            pin_b = substr(text[b], RSTART, RLENGTH)
            sub(/\.SI\([^()]*\)/, pin_b, text[a])
            sub(/\.SI\([^()]*\)/, pin_a, text[b])
            print "scan: self-check swaps " pin_a " (line " a ") with " pin_b " (line " b ")" > "/dev/stderr"
            for (i = 1; i <= NR; i++)
                print text[i]
        }' "$netlist" > "$broken"
    set +e
    SCAN_OUT=$out/broken "$script" "$level" "$broken" $partition_netlist > "$out/self_check.log" 2>&1
    status=$?
    set -e
    grep '^SCAN FAIL' "$out/self_check.log" | head -6 || true
    if [ $status -ne 0 ] && grep -q '^SCAN FAIL .*: cycle [0-9]*:' "$out/self_check.log"; then
        echo "SCAN SELF-CHECK PASS: the shift catches the broken copy of $(basename "$netlist")"
        exit 0
    fi
    echo "SCAN SELF-CHECK FAIL: the broken copy was not caught (exit $status, $out/self_check.log)"
    exit 1
fi

# The kit's Verilog models cover RVT alone, so the cells are built from its
# Liberty, which covers every Vt. That gives no clock gate (its function is a
# statetable), so the project's ICG model joins them.
mkdir -p build/scan
cells=build/scan/cells.v
if [ ! -s $cells ]; then
    libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib*)
    yosys -q -l build/scan/cells.log -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $cells.new"
    mv $cells.new $cells
fi

# The Vt swap in placement gives clock gates of every flavour, and the ECO
# rounds take a late gate one size up; they share the function of the
# project's ICGx1 RVT model, so the others are renamed copies.
for size in 1 2; do
    for vt in R L SL; do
        sed "s/ICGx1_ASAP7_75t_R/ICGx${size}_ASAP7_75t_$vt/" tests/models/ICGx1_ASAP7_75t_R.v
    done
done > build/scan/icg_models.v

# chains: input port, output port, length, clock
chain_list() {
    local file
    file=$(dirname "$1")/scan_chains.txt
    if [ ! -s "$file" ]; then
        echo "scan: no chain list $file" >&2
        exit 1
    fi
    awk 'NR > 1 { print $1, $2, $3, $4 }' "$file"
}
count_flops() {
    grep -c '^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* ' "$1" || true
}

# ports: direction, name, and the two indices of a bus
# A netlist may split its ports into escaped bits (\scan_in[2]) or keep
# buses, and a declaration may name several ports or run over lines.
port_list() {
    awk -v module="$2" '
        /^ *module / {
            name = $2
            sub(/\(.*/, "", name)
            inside = name == module
        }
        /^ *endmodule/ {
            inside = 0
        }
        inside && /^ *(input|output) / {
            declaration = ""
            open = 1
        }
        inside && open {
            declaration = declaration " " $0
            if (declaration !~ /;/)
                next
            open = 0
            sub(/;.*/, "", declaration)
            split(declaration, word, " ")
            direction = word[1]
            sub(/^ *(input|output) +/, "", declaration)
            sub(/^wire +/, "", declaration)
            range = ""
            if (match(declaration, /^\[ *[0-9]+ *: *[0-9]+ *\]/)) {
                range = substr(declaration, 2, RLENGTH - 2)
                declaration = substr(declaration, RLENGTH + 1)
                gsub(/ /, "", range)
                sub(/:/, " ", range)
                range = " " range
            }
            count = split(declaration, names, ",")
            for (i = 1; i <= count; i++) {
                name = names[i]
                gsub(/^ +| +$/, "", name)
                sub(/^\\/, "", name)
                print direction, name range
            }
        }' "$1"
}

chains=$out/chains.txt
chain_list "$netlist" > $chains
own_length=$(awk '{ total += $3 } END { print total + 0 }' $chains)
if [ "$(count_flops "$netlist")" -ne "$own_length" ]; then
    echo "SCAN FAIL: $(count_flops "$netlist") scan flops in $netlist, $own_length on its chains"
    exit 1
fi
sources=("$netlist")
hierarchy=()
if [ "$level" = ldpc_top ]; then
    chain_list "$partition_netlist" > $out/partition_chains.txt
    partition_length=$(awk '{ total += $3 } END { print total + 0 }' $out/partition_chains.txt)
    if [ "$(count_flops "$partition_netlist")" -ne "$partition_length" ]; then
        echo "SCAN FAIL: $(count_flops "$partition_netlist") scan flops in $partition_netlist, $partition_length on its chains"
        exit 1
    fi

    # The top reaches each partition chain i of partition p through
    # scan_part_in and scan_part_out bit 8p+i.
    per_partition=$(wc -l < $out/partition_chains.txt)
    for partition in 0 1 2 3; do
        awk -v base=$((partition * per_partition)) '{
            index_in = $1
            gsub(/[^0-9]/, "", index_in)
            printf "scan_part_in[%d] scan_part_out[%d] %s %s\n", base + index_in, base + index_in, $3, $4
        }' $out/partition_chains.txt >> $chains
    done

    # The top's netlist joins the partition by buses. A partition netlist
    # with one port a bit needs a wrapper that renames its ports to buses,
    # and one with bus ports is read as it is.
    port_list "$partition_netlist" ldpc_partition > $out/partition_ports.txt
    if [ ! -s $out/partition_ports.txt ]; then
        echo "SCAN FAIL: no module ldpc_partition with ports in $partition_netlist"
        exit 1
    fi
    if awk 'NF == 2 && $2 ~ /\[[0-9]+\]$/ { found = 1 } END { exit !found }' $out/partition_ports.txt; then
        sed 's/^module ldpc_partition\b/module ldpc_partition_cells/' "$partition_netlist" > $out/ldpc_partition_cells.v
        awk '
            {
                name = $2
                base = name
                bit = -1
                if (NF == 2 && match(name, /\[[0-9]+\]$/)) {
                    base = substr(name, 1, RSTART - 1)
                    bit = substr(name, RSTART + 1, RLENGTH - 2) + 0
                }
                if (!(base in direction)) {
                    order[++ports] = base
                    direction[base] = $1
                    width[base] = -1
                    range[base] = ""
                }
                if (bit + 1 > width[base])
                    width[base] = bit + 1
                if (NF == 4)
                    range[base] = "[" $3 ":" $4 "] "
                if (bit < 0)
                    pin[++pins] = "        ." name "(" base ")"
                else
                    pin[++pins] = "        .\\" name " (" base "[" bit "])"
            }
            END {
                printf "module ldpc_partition (\n"
                for (i = 1; i <= ports; i++)
                    printf "    %s%s\n", order[i], (i < ports ? "," : "")
                printf ");\n\n"
                for (i = 1; i <= ports; i++) {
                    if (width[order[i]] > 0)
                        printf "    %s [%d:0] %s;\n", direction[order[i]], width[order[i]] - 1, order[i]
                    else
                        printf "    %s %s%s;\n", direction[order[i]], range[order[i]], order[i]
                }
                printf "\n    ldpc_partition_cells cells (\n"
                for (i = 1; i <= pins; i++)
                    printf "%s%s\n", pin[i], (i < pins ? "," : "")
                printf "    );\n\nendmodule\n"
            }' $out/partition_ports.txt > $out/ldpc_partition.v
        sources+=($out/ldpc_partition_cells.v $out/ldpc_partition.v)
    else
        sources+=("$partition_netlist")
    fi

    # Verilated flat, the top needed 8 GB. As a hierarchical block the
    # partition is verilated once, apart from the top, in under 4 GB.
    printf '`verilator_config\nhier_block -module "ldpc_partition"\n' > $out/partition.vlt
    hierarchy=(--hierarchical $out/partition.vlt)
fi

chain_count=$(wc -l < $chains)
longest=$(awk '$3 > longest { longest = $3 } END { print longest + 0 }' $chains)
if [ "$chain_count" -eq 0 ] || awk '$3 < 1 { bad = 1 } END { exit !bad }' $chains; then
    echo "SCAN FAIL: an empty chain in $chains"
    exit 1
fi
cycles=$((longest + 200))

# testbench
# Every input that is not a clock, reset, scan enable or chain input is held
# at 0. The ring clock runs a quarter period after the core clock, so that a
# ring flop on a core chain shortens that chain by one.
port_list "$netlist" $level > $out/ports.txt
if [ ! -s $out/ports.txt ]; then
    echo "SCAN FAIL: no module $level with ports in $netlist"
    exit 1
fi
awk -v chains=$chains -v declarations=$out/declarations.txt '
    BEGIN {
        n = 0
        while ((getline line < chains) > 0) {
            split(line, field, " ")
            chain_input[field[1]] = "chain_in[" n "]"
            chain_output[field[2]] = "chain_out[" n "]"
            n++
        }
        fixed["core_clk"] = "core_clk"
        fixed["ring_clk"] = "ring_clk"
        fixed["core_rst_n"] = "1'"'"'b1"
        fixed["ring_rst_n"] = "1'"'"'b1"
        fixed["scan_enable"] = "1'"'"'b1"
        printf "" > declarations
    }
    NF == 2 {
        name = $2
        if ($1 == "input")
            signal = name in fixed ? fixed[name] : name in chain_input ? chain_input[name] : "1'"'"'b0"
        else if (name in chain_output)
            signal = chain_output[name]
        else
            next
        used[name] = 1
        print "        .\\" name " (" signal "),"
    }

    # A bus input takes its chain bits in a concatenation. A bus output
    # drives a testbench wire, from which the chain bits are taken.
    NF == 4 {
        name = $2
        step = $3 >= $4 ? -1 : 1
        signal = ""
        found = 0
        assigns = ""
        for (bit = $3; bit != $4 + step; bit += step) {
            wire = name "[" bit "]"
            if ($1 == "input") {
                part = "1'"'"'b0"
                if (wire in chain_input) {
                    part = chain_input[wire]
                    used[wire] = 1
                    found = 1
                }
                signal = signal (signal == "" ? "" : ", ") part
            } else if (wire in chain_output) {
                assigns = assigns "    assign " chain_output[wire] " = dut_" wire ";\n"
                used[wire] = 1
            }
        }
        if ($1 == "input" && found)
            print "        .\\" name " ({" signal "}),"
        else if ($1 == "input")
            printf "        .\\%s ({%d{1'"'"'b0}}),\n", name, ($3 - $4) * -step + 1
        else if (assigns != "") {
            printf "    wire [%d:%d] dut_%s;\n%s\n", $3, $4, name, assigns > declarations
            print "        .\\" name " (dut_" name "),"
        }
    }
    END {
        for (name in chain_input)
            if (!(name in used))
                print "missing " name > "/dev/stderr"
        for (name in chain_output)
            if (!(name in used))
                print "missing " name > "/dev/stderr"
    }' $out/ports.txt > $out/connections.txt 2> $out/missing.txt
if [ -s $out/missing.txt ]; then
    echo "SCAN FAIL: chain ports not in $netlist: $(tr '\n' ' ' < $out/missing.txt)"
    exit 1
fi

lengths=$(awk '{ field[NR] = "32'"'"'d" $3 } END { for (i = NR; i >= 1; i--) printf "%s%s", field[i], (i > 1 ? ", " : "") }' $chains)
ring=$(awk '{ if ($4 == "ring_clk") bits = "1" bits; else if ($4 == "core_clk") bits = "0" bits; else bad = 1 } END { if (bad) exit 1; print bits }' $chains) || {
    echo "SCAN FAIL: a chain in $chains is on neither core_clk nor ring_clk"
    exit 1
}
names=$(awk '{ printf "            %d: chain_name = \"%s to %s\";\n", NR - 1, $1, $2 }' $chains)

cat > $out/scan_tb.v <<EOF
\`timescale 1ns/1ps
module scan_tb;

    localparam integer CHAINS = $chain_count;
    localparam integer CYCLES = $cycles;
    localparam [32*CHAINS-1:0] LENGTHS = {$lengths};
    localparam [CHAINS-1:0] RING = ${chain_count}'b$ring;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [CHAINS-1:0] chain_in;
    wire [CHAINS-1:0] chain_out;
    integer failed = 0;

    always #5 core_clk = ~core_clk;

    initial begin
        #2.5;
        forever #5 ring_clk = ~ring_clk;
    end

    function [31:0] next_state;
        input [31:0] state;
        next_state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    function [8*48-1:0] chain_name;
        input integer index;
        case (index)
$names
            default: chain_name = "unknown";
        endcase
    endfunction

$(cat $out/declarations.txt)

    $level dut (
$(sed '$ s/,$//' $out/connections.txt)
    );

    // Each chain shifts its own pseudo-random stream. Its output after
    // rising edge e is the bit applied before edge e - length + 1, inverted
    // once for every stage.
    genvar c;
    generate
        for (c = 0; c < CHAINS; c = c + 1) begin : chain
            localparam integer LENGTH = LENGTHS[32*c +: 32];
            localparam [31:0] SEED = 32'h2545_f491 + 32'h9e37_79b9 * c;
            wire clock = RING[c] ? ring_clk : core_clk;
            wire inverted = LENGTH % 2 == 1;
            reg [31:0] drive_state;
            reg [31:0] expect_state;
            integer cycle;
            integer checked;
            integer errors;

            initial begin
                drive_state = SEED;
                expect_state = SEED;
                cycle = 0;
                checked = 0;
                errors = 0;
                chain_in[c] = SEED[0];
            end

            always @(negedge clock) begin
                cycle = cycle + 1;
                if (cycle >= LENGTH) begin
                    checked = checked + 1;
                    if (chain_out[c] !== (expect_state[0] ^ inverted)) begin
                        errors = errors + 1;
                        if (errors <= 3)
                            \$display("SCAN FAIL %0s: cycle %0d: scan out %b, expected %b (length %0d)",
                                chain_name(c), cycle, chain_out[c], expect_state[0] ^ inverted, LENGTH);
                    end
                    expect_state = next_state(expect_state);
                end
                drive_state = next_state(drive_state);
                chain_in[c] = drive_state[0];
            end

            initial begin
                #(10 * CYCLES + 4);
                if (errors > 0 || checked != CYCLES - LENGTH + 1) begin
                    failed = failed + 1;
                    \$display("SCAN FAIL %0s: length %0d, %0d of %0d bits wrong", chain_name(c), LENGTH, errors, checked);
                end else begin
                    \$display("chain %0s: length %0d, %0d bits checked", chain_name(c), LENGTH, checked);
                end
            end
        end
    endgenerate

    initial begin
        #(10 * CYCLES + 5);
        if (failed == 0)
            \$display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
        else
            \$display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        \$finish;
    end

endmodule
EOF

# simulation
# Verilator builds the top in about four minutes and shifts in seconds, where
# Icarus took four minutes to shift the partition alone. Its DFG passes are
# off, since with them the top took twenty minutes to build.
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-assign unique --x-initial unique \
    --top-module scan_tb -Mdir $out/obj --build-jobs 4 -CFLAGS -O0 "${hierarchy[@]}" \
    $out/scan_tb.v $cells build/scan/icg_models.v rtl/models/*.v "${sources[@]}" > $out/build.log 2>&1 || {
    tail -20 $out/build.log
    echo "SCAN FAIL: the testbench does not build ($out/build.log)"
    exit 1
}
built=$(date +%s)
$out/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+1 > $out/scan.log 2>&1 || true
finished=$(date +%s)
grep -v '^chain ' $out/scan.log | grep -v '^- ' || true
echo "scan: $chain_count chains, build $((built - start)) s, shift $((finished - built)) s"
grep -q '^SCAN PASS' $out/scan.log && ! grep -q '^SCAN FAIL' $out/scan.log
