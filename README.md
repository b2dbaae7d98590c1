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

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per codeword, sustained | at most 1,380 | 1,221 mean, 1,334 max | bench `test=workload`, d9fde93 |
| cycles per iteration (ITER_CYCLES_MAX) | at most 300 | 299 | bench `test=workload`, d9fde93 |
| bank read to lanes, every bank and partition | at most 5, equal | 5 for all 16 pairs | `tests/access/run.sh`, 7469ef4 |
| bench on the RTL, both levels | pass | 16 of 16 (top), 15 of 15 (partition) | `signoff run --only bench,coverage`, 24f3ae1 |
| bench coverage, lines and branches | at least 90% | top 99.26% and 98.71%; partition 98.46% and 98.79% | `signoff run --only bench,coverage`, 24f3ae1 |
| mutants caught, all and control | 85% and 70% | top 93.3% and 95%; partition 100% and 70% | `signoff run --only mutants`, 24f3ae1 (both levels, `runs/mutants.rst`) |
| no control output unknown after reset (four-state) | none | none, known from the first edge in reset | `tests/reset_x/run.sh`, d9fde93 |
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
| setup / hold with extracted parasitics, partition | 0 ps | +1.2 ps / +9.2 ps (sign-off, SS / TT); before the ECO rounds -46.2 / -9.8 ps | run P13 at 79be265, `signoff run` (P12: -6.4 ps on 1 endpoint; P11: -121.9 ps on 488) |
| setup / hold with extracted parasitics, top | 0 ps | -1.9 ps (2 endpoints) / +4.8 ps (sign-off, SS / FF; partition views of P13) | run T13 at 84092e4, `signoff run` (T5: -245 / -118 ps) |
| flat timing, both netlists, func SS / FF | 0 ps | setup -1.9 / +189.8 ps, hold -12.2 / +4.8 ps (P13 inside T13; T5 with P6: -443.9 / -326.8 and -134.6 / -99.5 ps) | `tools/flat_timing.sh`, runs P13, T13 |
| scan shift on the final netlist | every chain | partition 8 of 8 (P13); top 41 of 41 (9 own, 32 through the partitions; T13 with P13) | `tests/scan/run.sh`, runs P13, T13 |
| full `signoff run` | SIGNOFF PASS | partition SIGNOFF PASS, 28 checks (P13, and again as P13S on the RTL of 2840fe6); top SIGNOFF FAIL, 17 pass, open slack, clocks, ir and levels (T13) | runs P13 (`runs/partition_p13.rst`), T13 (`runs/top_t13.rst`) |

## State

The partition signs off; the top does not yet. The partition's latest run,
P13 (`runs/partition_p13.rst`), runs the post-route ECO stage as committed,
four rounds in one stage, on P11's routed database. Each round takes the
clock gate of a late branch of port registers one size up, delays gated
branches whose registers fail setup on the way in and keep ample slack on
the way out by buffers ahead of their gate, pads early port leaves beyond
45 ps only as far as their registers' outgoing slack allows, and repairs
setup by sizing and threshold-voltage swaps alone. The stage then keeps the
round whose database reads best when extracted. P13's sign-off run ends
SIGNOFF PASS with 28 checks passing: setup +1.2 ps, hold +9.2 ps, port
registers within 42.2 ps of the mean, no pin over the slew limit and a
static drop of 0.731% on VDD. Several of these pass with little margin
(worst slew 319.9 ps against 320 ps, VDD drop 0.019% under its limit).
P13's stages up to the detailed route are P11's. Main's clock tree and
global route scripts differ from P11's only in code that runs at the top,
and a rebuild of the partition from an empty folder on main's scripts
(P13R) gives P11's stage reports byte for byte through global route; its
detailed route also ends with 0 markers, with 0.01% more wire than P11's,
so the rebuild is not byte-identical after global route, and its ECO stage
has not been run. The release run's partition (P14, from an empty folder
at f1afb59) matches P13R byte for byte through scan stitching, but its
clock tree database differs although its log does not, and from there it
diverges: setup -67.9 ps after its global route stage (P13R +4.2 ps) and 1
router marker after 20 passes (`runs/release_1_0.rst`). Its ECO stage kept
its third round at -25.5 ps, and the run was stopped before its views. The
two clock tree databases hold the same instances and nets, five of each in
another order: the stage's port-branch pass created its copies in the
order of their handles, that is of their memory addresses. The pass now
takes them in the order of their names. The release run's partition was
resumed from its clock tree at 46ea942 and stopped after its global
route, whose report now equals P13R's byte for byte (setup +4.2 ps, hold
+10.2 ps on estimates); its detailed route, ECO rounds and sign-off run
have not been made yet. P13's unchanged build folder has
passed a whole sign-off run again on the current RTL (P13S, at 2840fe6,
SIGNOFF PASS, the same figures).

P12 (`runs/partition_p12.rst`) ran the same rounds without the outgoing
slack bound and missed setup by 6.4 ps on one endpoint, launched by the
port register `u_inflight.get_sel`, whose leaf its first round had padded
by two stages on 17 ps of outgoing slack.

The top's latest signed-off run, T13 (`runs/top_t13.rst`), is built on
P13's views and has had a full sign-off run, the first on a top since T5. It ends
SIGNOFF FAIL with 17 checks passing, among them routing, drc, lvs,
gatesim, power (73.8 mW at TT on the workload), electrical (no pin over the
slew limit, the worst at 319.9 ps against 320 ps) and the port skew (32.8
ps against 50 ps). Open are:

- slack: setup -1.9 ps at SS on two crossbar stage 4 endpoints, hold +4.8
  ps at FF. The stage 4 paths lose their margin to the derates on the
  clock path that the ungated launch and the gated capture do not share
  (about 450 ps on each side). The ECO stage now delays such gated
  branches as a whole, as at the partition; T13 ran three rounds, and the
  slice whose branch still misses would take one more.
- clocks: clock-pin slew up to 108.8 ps at TT on 37 pins (limit 60 ps).
  Below the cloned sample mover gates the tree builder left leaf buffers
  up to 94 um from their registers. The clock tree stage now moves such a
  buffer to its registers' centre; on T13's tree the worst clock-pin slew
  estimated at TT falls from 113.3 to 48.5 ps. No sign-off run has read a
  top built with it yet.
- ir: static drop 6.65% on VDD and 8.83% on VSS against 2.25%, worst at
  the west end of the west channel. With M8 at a 25 um pitch against the
  5.4 um of M6, the power grid generator left out every M5-to-M8 via stack
  in the channel and most of those in the spine, since their M6 pads met
  the other net's M6 straps. The grid now puts M8 at 10.8 um, clear of
  them, and `signoff run --only ir` on T13's routed database with that grid
  in place of its own reads 1.30% on VDD and 1.56% on VSS. No whole
  sign-off run has read a top built with it yet.
- levels: P13's sign-off run predates a change of the top's payload RTL,
  which the partition's bench reads, so the partition needs a sign-off run
  on the current RTL.

Flat timing across both levels (T13 with P13) misses hold by 12.2 ps at
SS on a partition output into the crossbar's stage 3, where the top timed
on the partition's views reads +6.2 ps. A timing view holds one table an
arc for the earliest and latest delay alike, and over the 1,618 endpoints
behind the partitions' outputs hold read 9.8 to 28.6 ps better on the
views than flat; the top's constraints now give the views' early delays
10% rather than 5%, which puts each of them at or below its flat slack. It meets hold at
FF (+4.8 ps) and setup at FF, and misses setup at SS on the same two
endpoints as the top's own timing.

The run also found the partitions' scan inputs unlisted as crossings; they
are now listed as static in the functional mode, with the reason, and a
`--only crossings` run on T13 passes. T13's clock tree took 20.7 minutes
once the failing cones were swapped to faster flavours in one step and the
tree was balanced on the partition's mean register arrival, its detailed
route 1 h 57 min with no marker, and each ECO round about 50 minutes, its
detailed route in a session of its own (41 GB).

Run T15 (`runs/top_t15.rst`) built the top on P13's views with the top's
grid, clock tree and constraints changed as above, each change tried on
T13's databases first. Its routed database read the west strip's port
registers up to 89.8 ps after the mean arrival at SS (limit 50 ps): the
clock tree stage had left their repeater line on a late net, since no
earlier one stood near its start. The stage now builds such a line again
from a net further up the tree.

Run T16 (`runs/top_t16.rst`) builds the top again with that fix, from its
floorplan. Its port registers stand -8.1 to +29.5 ps from the mean when
extracted after the route. Its detailed route ends with no marker, and
extracted it reads setup -57.0 ps and hold -9.9 ps at SS. After two ECO
rounds it reads setup +5.5 ps and hold +9.9 ps, with one net over the slew
limit at a far load, the first top database to meet setup and hold at SS
when extracted. Its remaining ECO rounds, views and sign-off run have not
been made yet.

The older runs follow. The partition was rebuilt from synthesis as
run P7 and the top was last built as run T5, with the partition of run P6
inside it (`runs/routing.rst`). Both have been routed with no router
markers, filled, streamed to GDS and given hand-off views (`make handoff`:
GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC), and
each has had a full `signoff run`. The partition's (P7) ends SIGNOFF FAIL
with 17 checks passing, routing, drc and lvs among them, and five open:
gatesim, ir, slack, clocks and electrical. Gatesim has passed since on the
same netlists (24 of 24 runs), once the bench judged `pay_valid` in core
reset only from the edge that the specification promises. The top's (T5) ends SIGNOFF FAIL
with 16 passing. Every failing check is in `signoff/pending` with its figure
or reason. The RTL was frozen at commit d9fde93 and changed three times since: at
0c3c952, to remove the partition input `seq_p2_last` that the sign-off
structure check found unread, and at a3687f3, where the payload's output
register gate opens on any buffered word and the registers load through
their own enable, so that `pay_ready` no longer reaches a clock gate's
enable (`pay_data` is unchanged in every cycle; the top's bench, unit
benches and mutant run pass), and at 6302092, where a one-beat skid
register behind the payload's output registers takes `pay_ready`, so that
the buffer, its SRAM and the status queue see a registered ready (with
`pay_ready` held high every beat leaves in the same cycle as before; the
model tests, unit benches, the top's bench and mutant run and its synthesis
pass, while the scan shift test and the gate-level bench have not been run
on a netlist with the new register).

The post-route ECO stage now runs several rounds (global route first, then
sizing and threshold-voltage swaps only on a routed database, and buffers
on far loads that break the slew limit). Four rounds on P7's routed
database gave run P7E, whose sign-off run ends SIGNOFF OPEN with 24 checks
passing: setup -4.9 ps on 2 endpoints, hold met, one pin over the slew
limit (the clock root's input), and the port skew, clock-pin slew and IR
drop of P7 unchanged, since no ECO round touches the tree or the grid
(`runs/eco.rst`). P7E is a measurement of the stage. It was built by P7's
scripts up to the route, not rebuilt by the scripts of main.

The partition was rebuilt as run P11 from its power grid
(`runs/partition_p11.rst`). The SRAM grid now keeps its 2.16 um halo at
the pin edges only, so the channel rails between two SRAMs reach the
straps; the tree's branch buffers are moved up to 10 um out of 8 um around
each macro; the tree is balanced leaf by leaf on M3 estimates, which
matched P10's extracted clock arrivals better than M5 (standard deviation
14.3 against 19.6 ps); and each ECO round pads early leaves on the
extracted arrivals. Its sign-off run ends SIGNOFF FAIL with 24 checks
passing. The static drop now passes (0.747% on VDD at the clock entry
buffer and 0.655% on VSS, limit 0.75%), and the port registers stand up to
53.3 ps from the mean at SS (P10: 68.7 ps; TT and FF pass). Setup fell to
-121.9 ps (-46.2 ps before the rounds), where the rounds' setup repair
buffered on placement estimates (see the correction at the end of its
record). Two pins over the slew limit (381 ps) made electrical fail.

The partition was rebuilt as run P10 from global placement on P9's
synthesis, floorplan and grid, and is the first partition since P7 that
main's scripts build to a routed database with a full sign-off run (`runs/partition_p10.rst`).
Its output registers are moved to their pins after a free placement, so
the first global route overflows by 12 (P9: 251), a BUFx12 at the
`core_clk` pin drives the tree's root, and two ECO rounds follow the
detailed route. Its sign-off run ends SIGNOFF OPEN with 25 checks
passing, electrical and the clock-pin slew among them, and three open:
setup -12.4 ps on 16 endpoints, port registers up to 69 ps from the mean
clock arrival, and a static drop of 1.62% on VSS in the channel between
two SRAMs, where the SRAM grid's halo leaves most rails without vias and
the tree put its branch buffers. The top was taken through its clock tree
as run T9 on P7's views, with the payload gate's enable no longer taking
`pay_ready` (`runs/top_t9.rst`), and as run T10 on P10's views, whose tree
balances the top's registers at about 850 ps behind the partition's deeper
insertion (`runs/top_t10.rst`).

The partition was rebuilt as run P9, which carries P8's memory straps,
port leaves and chains stitched by clock leaf, groups the output registers
at their pins and feeds the port leaves from beside the port strip
(`runs/partition_p9.rst`). Its port paths meet timing at global route
before repair, but holding the port cells at the east edge pulls the lanes
across the SRAM columns, and its global route overflows by 251 (P8: 36)
where the lanes meet the bank row. The top was rebuilt as run T8 on P7's
views with its channels kept clear of cells, and its first global route
after the clock tree has no overflow, against 2,016 in T7
(`runs/top_t8.rst`). Neither was routed in detail. The outlines are fixed at the RTL freeze's.

Closed: the specification, the interface specification and the review table;
the bit-exact reference model, the test matrices and the cases; the RTL of
both levels at full size, which matches the model bit-exactly in every bench
run; the sustained throughput and the iteration figure; the five-cycle
access from every bank; the constraints of both levels and modes; scan
insertion (swap at the floorplan, stitching by location and clock gate) with
a shift test of its own, which passes on both levels' final netlists;
synthesis, floorplan, pins, macros, power grid, placement, clock trees and
detailed routing of both levels; the clock-domain crossings of both levels
(listed schemes, `crossings` passes); the partition's routing, layout rules
and connectivity, static drop, gate-level simulation and power as sign-off
reads them (run P11).

Open, with figures in `signoff/pending` and `runs/`:

- Timing with extracted parasitics at the top. The partition meets it
  (P13: setup +1.2 ps, hold +9.2 ps), with little margin. The top's run
  T13 is routed with no marker and reads, extracted before its ECO stage,
  setup -61.9 ps and hold -12.4 ps at FF, with 143 pins over the slew
  limit; its ECO stage has not finished a round on it. The top (T5)
  misses setup by 245 ps (scan inputs over unbuffered port wires) and hold
  by 118 ps (the `rx_` inputs).
- Margins in the partition's sign-off (P13): the static drop on VDD is
  0.731% against 0.75%, worst at the clock entry buffer at the `core_clk`
  pin; the worst slew is 319.9 ps against 320 ps; `u_inflight.get_sel`
  stands 42.2 ps from the mean against 50 ps, since its leaf is left early
  for its own outgoing paths.
- The ECO stage's rounds 3 and 4 of P13 padded inner leaves only and
  changed no figure, at about 30 minutes a round; a round still routes when
  only an inner leaf moved.
- Clocks: the partition passes (P13: port registers within 42.2 ps of the
  mean at every corner, clock-pin slew 47.0 ps at TT). At the top (T5) a
  port register stood 60 ps from the mean (limit 50 ps) and the clock-pin
  slew reached 121 ps at TT (limit 60 ps); T12 puts the top's port
  registers on leaves of their own, not yet measured at sign-off.
- Slew and capacitance: the partition passes (P13, worst slew 319.9 ps at
  SS); 644 pins over the slew limit at the top (T5), one at T12's global
  route (323.4 ps).
- The partition's clock insertion at SS grew from 499 ps (P7's views) to
  616 ps (P12's and P13's views, latest register; P10 625 ps), partly from the entry
  buffer's wire to the tree's root and, in P12, from the buffer ahead of the
  run gate, which works against the top's aim.
- The top (T5) predates the fixes of run P7: its netlists have their ports
  split into bits (so gatesim, power and ir cannot run there), 73 ports
  reach logic with no buffer, its fill stage dropped the router's patches
  (tens of thousands of routing and drc markers, 17 wires missing from the
  GDS, 4 LVS shorts), and it carries the partition's old LEF. Markers on
  M6 and M7 at the top (M6.W.2 273, M6.S.1 90, M6.AUX.3 39, M7.W.2 64) and
  the shorts come from the via stacks' pads on the 1.6 um straps and from
  top wires over the partition margin that the abstract left open; run T7
  carries both fixes but has not been routed to the end.
- The top's tree is 744 ps deep at SS (T5). Run T7's trunk up the spine
  reaches the four partitions' clock pins at 242 ps, but the partitions'
  own 499 ps inside keep the balanced depth at 743 ps, against an aim of
  about 450 ps.
- Port budgets on the built top (T5 with P7's views, own script
  `flow/integration_timing.tcl`): `core_rst_n` reaches the north copies
  409.8 and 456.4 ps after the top's mean clock arrival at SS, against its
  400 ps budget (setup still met), and `xout_data` of `u_partition_3`
  misses hold by 6.8 ps at SS (`doc/integration.rst`).
- The top's slow view of T5 gives a clock tree path of 293.8 ps, which ends
  at the partitions' clock pins rather than at the top's registers (673.5 to
  783.0 ps), so it is not fit for the chip's clock balance yet.
- Mutant survivors (`runs/mutants.rst`): top 7, 26 and 102 and partition
  93, 98 and 100 are proved unable to change an output by the project's
  own proofs in `tests/mutants/`. For partition 95, 101 and 104 the proofs
  (k-induction) end at the layer state and at the signs that the lanes
  take, and the step from there to the partition's outputs is argued from
  the RTL. The partition's six proofs hold under the sequencer's command
  rules; the sign unit's adds three rules of the command stream, one of
  which the sequencer may break with two-layer matrices, where the sign is
  argued right rather than proved. No bench case catches any of the nine,
  because the partition is reached only through the sequencer, which never
  issues the sequences that would. The sign-off runs still count all nine
  as survivors. Both levels pass the catch bars, the partition's control
  bar exactly.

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
make signoff PARTITION_RUN=P14 TOP_RUN=T14 PARTITION_THREADS=8 TOP_THREADS=6 \
    BIG_JOB="flock <lockfile>" SIGNOFF_FLAGS="-j 8 --record"
```

From a clean checkout it builds the partition, then the top on the
partition's views, each to GDS, and writes each level's hand-off views to
`build/<level>/handoff` (GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode) with a manifest that names the run,
the commit and a checksum of every file. It then runs `signoff run` on each
level and the project's own checks (access, four-state reset, scan shift on
the final netlists, `flow/check_final.tcl` and flat timing). The detailed
routes, the sign-off runs and the own checks run one at a time. The release
run has been started but not finished, so no commit is named as release
1.0. Its record (`runs/release_1_0.rst`) gives where it stands: the
partition (P14) is routed with 1 router marker and has not been through
its ECO stage, and the top (T14) has not been started.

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
