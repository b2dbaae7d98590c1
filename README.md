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

The integration notes (`doc/integration.rst`) give the chip integrator the
outlines, pins, port budgets, clocks, resets, supplies and scan chains of
both levels.

![the top level after detailed routing: four partitions (R0, MY, MX, R180) around the spine with the hub, burst buffers and matrix memory](runs/ldpc_top_routed.png)

The picture is the top after its ECO stage and fill (run T13 of the runs
table in `runs/`, on the views of partition run P13), with the partitions
as their abstracts, drawn by `flow/picture.py` (`make routed-picture`). The
placed top of the same run is `runs/ldpc_top_placed.png`; the report
excerpt beside it (`runs/ldpc_top_placed.txt`) is still that of run T4.

## Targets and results

Rows whose run precedes P15 were measured on the RTL before commits
56d5ac2 and 3859604, which changed the reset synchronizers, the sequencer,
the ring node's output and the `MATRIX` register.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per codeword, sustained | at most 1,380 | 1,221 mean, 1,334 max | bench `test=workload`, f39b4a6 |
| cycles per iteration (ITER_CYCLES_MAX) | at most 300 | 299 | bench `test=workload`, f39b4a6 |
| bank read to lanes, every bank and partition | at most 5, equal | 5 for all 16 pairs | `tests/access/run.sh`, 7469ef4 |
| bench on the RTL, both levels | pass | 16 of 16 (top), 15 of 15 (partition) | `signoff run --only bench,coverage`, f39b4a6 |
| bench coverage, lines and branches | at least 90% | top 99.27% and 98.72%; partition 98.46% and 98.79% | `signoff run --only bench,coverage`, f39b4a6 |
| mutants caught, all and control | 85% and 70% | top 93.3% and 95%; partition 100% and 70% | `signoff run --only mutants`, f39b4a6 (both levels, `runs/mutants.rst`) |
| no control output unknown after reset (four-state) | none | none, known from the third edge in reset | `tests/reset_x/run.sh`, f39b4a6 |
| reset at the logic and `ring_out_valid` change only at their clock's rising edge | always | 10 reset pulses between edges, 173 checks | `tests/reset_edge/run.sh`, 5c619c5 |
| partition cells (plan 24,000; setting 48,000) | 72,000 synthesized | 66,600 | `signoff run --only size`, d9fde93 |
| top cells (setting 92,000) | the setting's allowance | 92,982 synthesized, `size` passes | `signoff run --only size`, synthesis of run T6 (0c3c952) |
| SLVT share | at most 32% | 6.22% partition (P19), 2.78% top (T13), routed | `flow/check_final.tcl`, runs P19, T13 |
| partition utilization, scan flops included | 54% | 54.66% placed (P6), 58.69% routed (P19) | runs P6, P19 |
| top utilization | 52% | 51.87% placed (T4), 55.15% routed (T13) | runs T4, T13 |
| plain channels | at most 12 um | 10.296 um | run T13, final check |
| M7 tracks left to the chip | a third | 33.33%, no signal wire in the bands | run T13, final check |
| partition pins of four copies on M4 tracks | all | 4,420 of 4,420 | run T4 |
| scan chains | one per domain, stitched by location | partition 8 of 1,589 or 1,590; top 8 of 2,519 and 1 of 181 | runs P5, T4 |
| placed WNS at SS, scan flops, partition | -50 ps or better | +4.3 ps worst slack, TNS 0 | run P5, e8a57a9 |
| placed WNS at SS, scan flops, top | -50 ps or better | -1.6 ps worst slack, TNS -1.6 ps (current RTL); T4 +24.5 ps | run T20 at 43328b2; T4 at 229bdd3 |
| routed, router markers | 0 | partition 0 (run P19); top 0 (run T13, after its ECO stage) | runs P19, T13 |
| setup / hold with extracted parasitics, partition | 0 ps | +0.9 ps / +6.5 ps (sign-off, current RTL); before the ECO rounds -48.8 / -9.1 ps | runs P16 at c1229a9 and P19 at f96d3b4, `signoff run` (P15: -12.1 ps on 2 endpoints; P13 on the earlier RTL: +1.2 / +9.2 ps) |
| setup / hold with extracted parasitics, top | 0 ps | -1.9 ps (2 endpoints) / +4.8 ps (sign-off, SS / FF; partition views of P13) | run T13 at 84092e4, `signoff run` (T5: -245 / -118 ps) |
| flat timing, both netlists, func SS / FF | 0 ps | setup -1.9 / +189.8 ps, hold -12.2 / +4.8 ps (P13 inside T13; T5 with P6: -443.9 / -326.8 and -134.6 / -99.5 ps) | `tools/flat_timing.sh`, runs P13, T13 |
| scan shift on the final netlist | every chain | partition 8 of 8 (P19; earlier P13); top 41 of 41 (9 own, 32 through the partitions; T13 with P13) | `tests/scan/run.sh`, runs P19, P13, T13 |
| full `signoff run` | SIGNOFF PASS | partition SIGNOFF PASS, 28 checks (P16 and its rebuilds P17 and P19, current RTL; earlier P13); top SIGNOFF FAIL, 17 pass, open slack, clocks, ir and levels (T13, earlier RTL) | runs P16, P19 (`runs/release_1_0.rst`), P13, T13 (`runs/top_t13.rst`) |

## State

No commit is named as release 1.0: the partition is signed off on the
current RTL and the top is not. The release run builds both levels from
the committed files; its record is `runs/release_1_0.rst`.

- Partition: run P19, the release run's partition (from an empty build
  folder at 8 threads on a clean clone of f96d3b4), gives SIGNOFF PASS
  with 28 checks and the same figures as P16 and P17. With
  extracted parasitics setup is +0.9 ps and hold +6.5 ps; static drop
  0.73% (limit 0.75%); the port registers stand within 43.7 ps of the
  mean clock arrival (limit 50 ps). Its figures are in `runs/signoff.csv`.
  The top's run T22 is built on P19's views.
- Top: no layout of the top carries the current RTL. The last finished
  layout of the top is T13, of commit 84092e4, on the RTL before commits
  56d5ac2 and 3859604; it does not carry the reset, sequencer, ring node
  and `MATRIX` mends. The release run's top, T22, on
  P19's views, got through its global route (setup +5.21 ps and hold
  +8.37 ps on estimates, no overflow) and was in its detailed route when
  the session's runs were stopped. Its detailed route, ECO rounds and sign-off run have not been made (release record).
- The crossbar's rotator sets the top's timing. Global placement leaves a
  few hundred of its cells north and south of the hub, over the
  burst-buffer SRAMs, and the top's clock tree stage then read -308.9 ps
  (T18). The placement stage now pulls those cells to their neighbours
  (`flow/hub_pull.tcl`; +6.5 ps at the clock tree stage of T19) and
  builds the rotation levels' select trees by location
  (`flow/select_trees.tcl`), since synthesis's trees cost T19's global
  route stage -180.8 ps.
- The top's last full sign-off run, T13, was on the RTL before commit
  56d5ac2 and ended SIGNOFF FAIL with slack, clocks, ir and levels open
  (`signoff/pending`). The flow has changes for clocks (leaf buffers moved
  to their registers) and ir (the M8 grid clear of the M6 straps) that no
  sign-off run of the top has read yet.

Open, with figures in `signoff/pending` and the run records:

- The top's detailed route, ECO rounds and sign-off on the current RTL.
  The pending rows slack, clocks, ir and levels still give T13's figures.
- The partition's margins at P19 (as P16 and P17): setup +0.9 ps, static drop 0.73%
  against 0.75%, port registers 43.7 ps from the mean against 50 ps.
- The ECO stage repairs on estimates for the nets that it routes again.
  Resizes explain P15's miss (the rounds now avoid them on large and long
  nets); P14's fourth round (-209.4 ps, a hold round) was not traced, and
  its databases are lost.
- Flat timing across both levels (T13 with P13) missed hold by 12.2 ps at
  SS where the top on the partition's views read +6.2 ps. The top's
  constraints now derate the views' early delays by 10%; no flat run has
  read a top built with it.
- T19's global route stage lost 160 ps between the end of its setup
  repair (-20.7 ps) and its end (-180.8 ps), in the incremental route and
  legalization after the repairs. The cause has not been traced.
- A codeword that starts while four codewords are already inside the
  block (in the input's codeword queue) is refused and counted as lost
  although the burst buffer has free slots. The specification's overrun
  rule names only the slot. This was seen in the bench's overrun case and
  has not been changed or documented further.
- `rtl/top/ldpc_ring_bridge.v` lines 131 and 134 (`req` falling while the
  core is busy) are reached by no bench run.
- Mutant survivors: see `runs/mutants.rst`. Nine are settled by the
  project's own proofs in `tests/mutants/` and still count as survivors in
  the sign-off runs.
- The partition's mean register arrival at SS (476.8 ps at P19) is above
  the top's aim of about 450 ps.
- Leakage of the top after its bulk threshold-voltage swap has not been
  measured (the partition's sign-off run reads 1.58 mW at P19).

Scripts outside the build and continuous integration: the probes
`flow/probe_clock_rc.tcl` (1ba7e4e), `flow/probe_grid_halo.tcl`
(c17eeed), `flow/probe_output_move.tcl` (d316ab5),
`flow/probe_eco_clock.tcl` (85d10f6) and `flow/probe_crossbar_spread.tcl`
(3511436), each run at the commit given, whose message holds its result;
each says in its header what it measures. No ECO or metal
change patch is kept: each RTL change was built as a new layout.

## Test command

```
make test
```

It runs four groups side by side: the partition's flow through global
placement, with its floorplan check and views, then `signoff run --early`;
the top's synthesis, then `--early`, then the partition's mutants; the top's
mutants; and the model tests, unit benches, access test, four-state reset
run and `signoff run --only lock,design,bench,coverage` on each level. It
ends with a line `N passed, M failed`. `.ci/run` installs what is missing and calls it.

## Release

```
make signoff PARTITION_RUN=P19 TOP_RUN=T22 PARTITION_THREADS=8 TOP_THREADS=6 \
    PARTITION_ECO_ROUNDS=1 TOP_ECO_ROUNDS=2 BIG_JOB="flock <lockfile>" \
    SIGNOFF_FLAGS="-j 8 --record"
```

From a clean checkout it builds the partition, then the top on the
partition's views, each to GDS, and writes each level's hand-off views to
`build/<level>/handoff` (GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode) with a manifest that names the run,
the commit and a checksum of every file. It then runs `signoff run` on each
level and the project's own checks (access, four-state reset, reset edges,
scan shift on the final netlists, `flow/check_final.tcl` and flat timing).
The detailed routes, the sign-off runs and the own checks run one at a
time. The run has not finished on the current RTL (see State).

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
| `doc/` | the specification, the interface specification, the integration notes and the design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |
