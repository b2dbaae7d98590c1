# Gomeisa-LDPC

Gomeisa-LDPC is the burst-mode upstream LDPC decoder of one 50G-PON OLT port.
A two-tap decision-feedback equalizer with soft outputs feeds layered offset
min-sum decoding of the (17280, 14592) quasi-cyclic code with lifting size 256.
After two iterations the extrinsic LLRs become soft symbols that replace the
equalizer's decisions in a second pass over the stored samples, and two more
iterations follow. The payload leaves on a 128-bit valid/ready link, and the
block is configured over a register ring. It is built in ASAP7 at 1.0 GHz at
the SS corner as a top level, `ldpc_top`, with four copies of one hardened
partition, `ldpc_partition`, placed R0, MY, MX and R180 around a central
spine.

![the top level after placement: four partitions (R0, MY, MX, R180) around the spine with the hub, burst buffers and matrix memory](runs/ldpc_top_placed.png)

The picture is the top after detailed placement (run T2 of the runs table in `runs/`),
with the partitions as their abstracts.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per codeword, sustained | at most 1,380 | 1,221 mean, 1,334 max | bench `test=workload`, 7469ef4 |
| cycles per iteration (ITER_CYCLES_MAX) | at most 300 | 299 | bench `test=workload`, 7469ef4 |
| bank read to lanes, every bank and partition | at most 5, equal | 5 for all 16 pairs | `tests/access/run.sh`, 7469ef4 |
| bench on the RTL, both levels | pass | 16 of 16 (top), 15 of 15 (partition) | `signoff run --only design,bench`, 7469ef4 |
| bench coverage, lines and branches | at least 90% | 99.25% and 98.68% | `signoff run --only coverage` (top), 7469ef4 |
| mutants caught, all and control | 85% and 70% | top 86.7% and 95%; partition 93.3% and 70% | `signoff run --only mutants`, RTL of 7469ef4 with the bench of this landing |
| partition cells (plan 24,000; setting 48,000) | 72,000 synthesized | 66,611 | flow synthesis, 7469ef4 |
| top cells (plan 20,000; setting 40,000) | 60,000 synthesized | 92,032 | flow synthesis, 7469ef4 |
| SLVT share | at most 32% | 3.0% partition placed (run P4), 9.0% top synthesized | fa37e53, 7469ef4 |
| partition utilization | 54% | 54.24% | run P3, 7469ef4 |
| top utilization | 52% | 51.87% | run T2, 7469ef4 |
| plain channels | at most 12 um | 10.8 um | run T2, 7469ef4 |
| M7 tracks left to the chip | a third | 33.3% | run T2, 7469ef4 |
| partition pins of four copies on M4 tracks | all | 4,420 of 4,420 | run T2, 7469ef4 |
| placed WNS at SS, partition | -50 ps or better | +6.5 ps worst slack, TNS 0 | run P4, fa37e53 |
| placed WNS at SS, top | -50 ps or better | -234 ps | run T2, 7469ef4 |
| static IR drop, timing with parasitics, DRC, LVS, sign-off | SIGNOFF PASS | not run | |

## State

The block is not signed off. No level has a clock tree, routing or GDS, and
no full `signoff run` has been made, so neither level has a sign-off verdict.

Closed: the specification, the interface specification and the review table;
the bit-exact reference model, the test matrices and the cases; the RTL of
both levels at full size, which matches the model bit-exactly in every bench
run; the sustained throughput (1,221 cycles a codeword) and the iteration
figure (299 cycles); the five-cycle access from every bank; the constraints
of both levels and modes; synthesis, floorplan, pins, macros, power grid and
placement of both levels; `signoff run --early` passes on both levels.

Open, with figures in the table above and in `runs/`:

- Placed timing at the top misses the -50 ps target (-234 ps in run T2, before
  timing repair was added to placement). Its worst path (the loss counter) is
  registered since then; the sequencer's issue decision needs a pipeline stage.
  The partition meets timing after repair (run P4) with little margin on the
  lanes, whose phase 1 would gain from a pipeline register.
- Both levels are larger than planned. The top, at 92,032 cells, is over the
  sign-off size allowance of 60,000.
- Mutant survivors that no bench case reaches yet: in the top, the matrix
  check's last use (4) and the free-entry search (22), and three whose effect
  is argued but not proved to be nil (7, 26, 99); in the partition, the sign
  unit's allocation and write-back (30, 93, 100, 101, 104) and three others.
  Both levels pass the catch bars, the partition's control bar exactly.
- Scan insertion, clock trees, routing, GDS, hand-off views, power and IR
  drop, DRC, LVS and flat timing are not done yet.

## Test command

```
make test
```

It runs the model tests, the unit benches, the bank-to-lane access test,
`signoff run --only lock,design,bench` on both levels, the flow of the
partition through global placement with its floorplan check, the top's
synthesis, and `signoff run --early` on both levels, and ends with a line
`N passed, M failed`. `.ci/run` installs what is missing and calls it.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Icarus Verilog, Verilator, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `partition/`, `top/`; `models/` the macro models for simulation |
| `tb/` | the top-level testbench |
| `tests/` | unit benches, the access test, model tests and the generated cases |
| `model/` | the bit-exact reference model, the test matrices, the encoder, the case generator and the cycle model |
| `flow/` | synthesis, floorplan, pins, macros, power grid and placement scripts, and the SDC of each level and mode |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |
