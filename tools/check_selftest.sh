#!/usr/bin/env bash
# usage: tools/check_selftest.sh
# The levels' databases and RTL are only read. Every fault is planted in a
# copy under build/check_selftest.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/check_selftest
rm -rf "$out"
mkdir -p "$out"
failures=0

expect_failure() {
    local check=$1 pattern=$2 log=$3 status=$4
    if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
        echo "failed as expected: $check ($(grep -m1 -- "$pattern" "$log" | sed 's/^ *//'))"
    else
        echo "SELFTEST FAIL: $check did not fail on its fault (exit $status, log $log)"
        failures=$((failures + 1))
    fi
}

expect_clean() {
    local check=$1 pattern=$2 log=$3
    if grep -q -- "$pattern" "$log"; then
        echo "SELFTEST FAIL: $check already fails on the unchanged input (log $log)"
        failures=$((failures + 1))
    fi
}

# reset_x: pay_first loses its reset
sed "/^            pay_first <= 1'b0;$/d" rtl/top/ldpc_payload.v > "$out/ldpc_payload.v"
if [ "$(diff rtl/top/ldpc_payload.v "$out/ldpc_payload.v" | grep -c '^<')" -ne 1 ]; then
    echo "SELFTEST FAIL: the reset of pay_first was not found in rtl/top/ldpc_payload.v"
    exit 1
fi
RESET_X_OUT=$out/reset_x_clean tests/reset_x/run.sh > "$out/reset_x_clean.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "SELFTEST FAIL: reset_x fails on the unchanged RTL (log $out/reset_x_clean.log)"
    failures=$((failures + 1))
fi
RESET_X_OUT=$out/reset_x_fault tests/reset_x/run.sh "$out/ldpc_payload.v" > "$out/reset_x_fault.log" 2>&1
status=$?
expect_failure "reset_x, pay_first without reset" "^pay_first .* never$" "$out/reset_x_fault.log" $status

# scratch databases, from the final database where it exists
cat > "$out/plant.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set fault $::env(FAULT)
proc add_wire {name layer_name x1 y1 x2 y2} {
  global block tech
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

if {$fault eq "slvt"} {
  # two cells in five to their SLVT twins
  set swapped 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match *_SL [$master getName]]} {
      continue
    }
    incr count
    set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$master getName] _SL]]
    if {$count % 5 < 2 && $twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
} elseif {$fault eq "channel"} {
  set inst [$block findInst u_partition_2]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - 1500}]
  puts "moved u_partition_2 down by 1.5 um"
} elseif {$fault eq "band"} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / 64 * 64}]
  add_wire planted_band M7 $x 100000 $x 150000
  puts "added a 50 um M7 wire at x $x"
} elseif {$fault eq "reserve"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      puts "removed one M7 obstruction"
      break
    }
  }
} elseif {$fault eq "high_layer"} {
  add_wire planted_high M7 50000 50000 50000 60000
  puts "added an M7 wire"
} elseif {$fault eq "low_layer"} {
  add_wire planted_low M1 250000 50000 260000 50000
  puts "added an M1 wire"
} elseif {$fault in {scan_functional scan_select}} {
  set scan_net [[$block findBTerm {scan_in[0]}] getNet]
  if {$fault eq "scan_functional"} {
    foreach inst [$block getInsts] {
      if {[string match NAND2* [[$inst getMaster] getName]]} {
        break
      }
    }
    set iterm [$inst findITerm A]
  } else {
    set iterm ""
    while {$iterm eq ""} {
      foreach load [$scan_net getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm SE]
          } else {
            set scan_net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
          }
          break
        }
      }
    }
  }
  $iterm disconnect
  $iterm connect $scan_net
  puts "connected [$inst getName]/[[$iterm getMTerm] getName] to [$scan_net getName]"
}
write_db $::env(FAULT_DB)
EOF

run_final() {
    local level=$1 database=$2 log=$3
    LEVEL=$level FINAL_DB=$database openroad -no_init -no_splash -exit -threads 4 flow/check_final.tcl > "$log" 2>&1
}

plant() {
    local level=$1 fault=$2
    local source=build/$level/final.odb
    if [ ! -f "$source" ]; then
        source=build/$level/placed.odb
    fi
    SOURCE_DB=$source FAULT=$fault FAULT_DB=$out/$fault.odb \
        openroad -no_init -no_splash -exit -threads 4 "$out/plant.tcl" > "$out/plant_$fault.log" 2>&1
    if [ ! -f "$out/$fault.odb" ]; then
        echo "SELFTEST FAIL: the $fault fault could not be planted (log $out/plant_$fault.log)"
        failures=$((failures + 1))
        return 1
    fi
}

# unchanged databases
for level in ldpc_partition ldpc_top; do
    source=build/$level/final.odb
    if [ ! -f "$source" ]; then
        source=build/$level/placed.odb
    fi
    echo "databases from $source"
    run_final $level "$source" "$out/final_clean_$level.log"
done
expect_clean "SLVT share" "^FAIL SLVT share" "$out/final_clean_ldpc_partition.log"
expect_clean "routing layers" "signal shapes outside" "$out/final_clean_ldpc_partition.log"
for pattern in "channel is" "M7 tracks are reserved" "enter the reserved bands" "signal shapes outside"; do
    expect_clean "$pattern" "$pattern" "$out/final_clean_ldpc_top.log"
done

# planted faults
while read -r level fault check pattern; do
    if plant "$level" "$fault"; then
        run_final "$level" "$out/$fault.odb" "$out/final_$fault.log"
        status=$?
        expect_failure "${check//_/ }" "$pattern" "$out/final_$fault.log" $status
    fi
done <<'EOF'
ldpc_partition slvt SLVT_share ^FAIL SLVT share
ldpc_top channel west_channel ^FAIL the west channel is
ldpc_top reserve M7_reservation ^FAIL only .* M7 tracks are reserved
ldpc_top band M7_band ^FAIL .* signal shapes on M7 enter the reserved bands
ldpc_partition high_layer partition_top_layer ^FAIL .* signal shapes outside M1 to M6
ldpc_top low_layer top_bottom_layer ^FAIL .* signal shapes outside M2 to M7
EOF

# scan ports in the functional mode, on the partition
DB=build/ldpc_partition/final.odb openroad -no_init -no_splash -exit -threads 4 tests/scan/func_false_path.tcl > "$out/false_path_clean.log" 2>&1
if [ $? -ne 0 ]; then
    echo "SELFTEST FAIL: the scan false-path check fails on the unchanged partition (log $out/false_path_clean.log)"
    failures=$((failures + 1))
fi
for fault in scan_functional scan_select; do
    if plant ldpc_partition "$fault"; then
        DB=$out/$fault.odb openroad -no_init -no_splash -exit -threads 4 tests/scan/func_false_path.tcl > "$out/false_path_$fault.log" 2>&1
        status=$?
        expect_failure "scan false path, $fault" "^fail: scan_in\[0\] reaches" "$out/false_path_$fault.log" $status
    fi
done

if [ $failures -ne 0 ]; then
    echo "SELFTEST FAIL: $failures problems"
    exit 1
fi
echo "SELFTEST PASS: every check failed on its planted fault"
