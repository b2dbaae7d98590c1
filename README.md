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

Rows whose run precedes P15 were measured on the RTL before commit 56d5ac2
(see State).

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
| SLVT share | at most 32% | 6.13% partition (P13), 2.78% top (T13), routed | `flow/check_final.tcl`, runs P13, T13 |
| partition utilization, scan flops included | 54% | 54.66% placed (P6), 58.70% routed (P13) | runs P6, P13 |
| top utilization | 52% | 51.87% placed (T4), 55.15% routed (T13) | runs T4, T13 |
| plain channels | at most 12 um | 10.296 um | run T13, final check |
| M7 tracks left to the chip | a third | 33.33%, no signal wire in the bands | run T13, final check |
| partition pins of four copies on M4 tracks | all | 4,420 of 4,420 | run T4 |
| scan chains | one per domain, stitched by location | partition 8 of 1,589 or 1,590; top 8 of 2,519 and 1 of 181 | runs P5, T4 |
| placed WNS at SS, scan flops, partition | -50 ps or better | +4.3 ps worst slack, TNS 0 | run P5, e8a57a9 |
| placed WNS at SS, scan flops, top | -50 ps or better | +24.5 ps worst slack, TNS 0 | run T4, 229bdd3 |
| routed, router markers | 0 | partition 0 (run P13); top 0 (run T13, after its ECO stage) | runs P13, T13 |
| setup / hold with extracted parasitics, partition | 0 ps | +0.9 ps / +6.5 ps (sign-off, current RTL); before the ECO rounds -48.8 / -9.1 ps | run P16 at c1229a9, `signoff run` (P15: -12.1 ps on 2 endpoints; P13 on the earlier RTL: +1.2 / +9.2 ps) |
| setup / hold with extracted parasitics, top | 0 ps | -1.9 ps (2 endpoints) / +4.8 ps (sign-off, SS / FF; partition views of P13) | run T13 at 84092e4, `signoff run` (T5: -245 / -118 ps) |
| flat timing, both netlists, func SS / FF | 0 ps | setup -1.9 / +189.8 ps, hold -12.2 / +4.8 ps (P13 inside T13; T5 with P6: -443.9 / -326.8 and -134.6 / -99.5 ps) | `tools/flat_timing.sh`, runs P13, T13 |
| scan shift on the final netlist | every chain | partition 8 of 8 (P13); top 41 of 41 (9 own, 32 through the partitions; T13 with P13) | `tests/scan/run.sh`, runs P13, T13 |
| full `signoff run` | SIGNOFF PASS | partition SIGNOFF PASS, 28 checks (P16 and its rebuild P17, current RTL; earlier P13); top SIGNOFF FAIL, 17 pass, open slack, clocks, ir and levels (T13, earlier RTL) | runs P16 (`runs/release_1_0.rst`), P13, T13 (`runs/top_t13.rst`) |

## State

The RTL changed at commits 56d5ac2, b5e6f5c and 3859604 to mend four
defects that simulation of the top showed:

- The sequencer deadlocked when a codeword was cancelled behind one that
  was already loaded and waiting for the decoder, as happens in an overrun
  behind a slow decode. The switch pointer now passes every abandoned
  codeword, and only codewords that hold a column map count between it and
  the load pointer.
- The reset synchronizers asserted their outputs asynchronously into
  registers with synchronous resets, so that a reset between two edges
  could leave a domain's registers split between their reset and their
  next value. Both stages now sample the pin, and every register of a
  domain enters and leaves reset at the third rising edge of its clock
  after the pin changes.
- `ring_out_valid` fell in mid-cycle when `ring_rst_n` was asserted. It now
  comes straight from its register.
- `MATRIX` stored and returned the bits outside its fields. They now read 0
  and ignore writes.

Each defect has a test that fails on the earlier RTL: the top's bench runs
`overrun` (the new case `slow`), `ring_reset`, `review_a` and
`reset_start`, and the reset edge test `tests/reset_edge/run.sh`. The
partition's RTL did not change, but its bench reads the top's RTL.

Every layout run before P15 in the runs table was built on the earlier
RTL. The release run rebuilds both levels on the current RTL from an empty
build folder (`runs/release_1_0.rst`). Its partition was routed as run
P15 (global route report the same, byte for byte, as P13R's; no router
marker), and its ECO stage, which missed setup by 12.1 ps, was run again
on that route as run P16. The cause of P15's miss was traced: a resize in
an ECO round gives a cell another outline, every net on it is routed
again, and the new routes slowed other loads of those nets (by 31 ps on a
59-pin net). The rounds now make threshold-voltage swaps first, which keep
every wire, and size only cells on short nets of at most 16 pins. P16's
first round then read setup +0.9 ps and hold +8.5 ps extracted, and its
third found nothing to repair. Its sign-off run gives SIGNOFF PASS with 28 checks (setup +0.9 ps, hold
+6.5 ps), the first on the current RTL.
The build machine was then replaced, and the release run was started again
from an empty build folder as P17 and T18. P17 made P15's route and P16's
ECO rounds again and its sign-off run gives SIGNOFF PASS with every figure
equal to P16's, so the partition rebuilds from the committed files. The
top on P17's views (T18, as T17 before it on P16's) reads setup -308.9 ps
(TNS -27.7 ns) and hold +10.1 ps on estimates at its clock tree stage,
where T16 read +25.0 ps. The failing paths run from the crossbar's
`delta_d4` to its stage 4 registers: 1,238 ps of data through 12 AO22
stages, two of which take 124 and 144 ps behind wire buffers, with the
capture clock 40 ps earlier than the launch. A trial of the same stage on
the partition's clock tree views read -65.8 ps on the same paths with
1,024 ps of data, so the loss lies in where the crossbar's cells were
placed, which has not been traced further. The top has not yet been
routed on the current RTL.

On the earlier RTL the partition signed off (P13, SIGNOFF PASS, setup
+1.2 ps and hold +9.2 ps, `runs/partition_p13.rst`), and the top did not.
The top's last full sign-off run, T13 (`runs/top_t13.rst`), ended SIGNOFF
FAIL with 17 checks passing and slack, clocks, ir and levels open
(`signoff/pending`). The flow has since been changed for each of them, and
run T16 (`runs/top_t16.rst`), built with those changes, read setup +5.5 ps
and hold +9.9 ps at SS with extracted parasitics after two ECO rounds, with
one net over the slew limit. Its build folder was lost with the build
machine before its views and sign-off run, so none of these changes has
been through a whole sign-off run at the top.

Open, with figures in `signoff/pending` and the run records:

- Timing with extracted parasitics at the top, its clock-pin slew and its
  static drop, last signed off on T13 (see above).
- The partition's sign-off margins at P13: VDD drop 0.731% against 0.75%,
  worst slew 319.9 ps against 320 ps, `u_inflight.get_sel` 42.2 ps from
  the mean clock arrival against 50 ps.
- The ECO stage repairs on estimates for the nets that it routes again.
  Resizes that made nets be routed again explain P15's second round (and
  the rounds now avoid them on large and long nets); P14's fourth round
  (-209.4 ps, a hold round) was not traced, and its databases are lost.
  The top's ECO rounds have not yet run with the new repair order.
- Flat timing across both levels (T13 with P13) missed hold by 12.2 ps at
  SS where the top on the partition's views read +6.2 ps; the top's
  constraints now give the views' early delays 10% derate.
- A codeword that starts while four codewords are already inside the block
  (in the input's codeword queue) is refused and counted as lost although
  the burst buffer has free slots. The specification's overrun rule names
  only the slot. This was seen in the bench's overrun case and has not been
  changed or documented further.
- `rtl/top/ldpc_ring_bridge.v` lines 131 and 134 (`req` falling while the
  core is busy) are reached by no bench run.
- Mutant survivors: see `runs/mutants.rst`. Nine are settled by the
  project's own proofs in `tests/mutants/` and still count as survivors in
  the sign-off runs.
- The partition's clock insertion at SS (616 ps at P13) works against the
  top's aim of about 450 ps.
- Leakage after the bulk threshold-voltage swap has not been measured.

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
make signoff PARTITION_RUN=P17 TOP_RUN=T18 PARTITION_THREADS=8 TOP_THREADS=6 \
    BIG_JOB="flock <lockfile>" SIGNOFF_FLAGS="-j 8 --record"
```

From a clean checkout it builds the partition, then the top on the
partition's views, each to GDS, and writes each level's hand-off views to
`build/<level>/handoff` (GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode) with a manifest that names the run,
the commit and a checksum of every file. It then runs `signoff run` on each
level and the project's own checks (access, four-state reset, reset edges,
scan shift on the final netlists, `flow/check_final.tcl` and flat timing).
The detailed routes, the sign-off runs and the own checks run one at a
time. The release run has been started again on the current RTL but not
finished, so no commit is named as release 1.0. Its record
(`runs/release_1_0.rst`) gives where it stands: the partition (P17, as
P16) is signed off (SIGNOFF PASS), and the top (T18) has reached its clock
tree stage, with setup -308.9 ps on estimates on the crossbar's stage 4.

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
