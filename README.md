<!-- =========================================================================
     README.md : Maladeta-ILD, instruction-length marker decoder
     ========================================================================= -->

# Maladeta-ILD

Maladeta-ILD is the instruction-length marker decoder of an x86 server core.
Each cycle it takes a 32-byte fetch block from the instruction cache, reads
the block's stored end-of-instruction marks from eight 256x34 SRAMs, and
delivers up to four aligned, length-checked instructions to the decoders. A
missing or wrong mark sends the stream through a serial length path, which
decodes one instruction at a time, rewrites the marks and restarts the
stream. The block is placed flat on ASAP7 in two speed grades: 800 MHz
(1.25 ns at SS, releases 1.0 to 1.2) and 900 MHz (1.111 ns at SS, releases
2.0 to 2.2). The current release is 2.2. Release 1.1 gives a near branch
with a 66 prefix a 2-byte displacement, as AMD64 processors do, and was made as a functional ECO on
release 1.0's routed layout. Release 1.2 recovers power and cell area on
release 1.1's routed layout, with the same function, pins, outline and
clock tree. Release 2.0 is the 900 MHz grade: release 1.1's function with a
shorter head loop, implemented anew from RTL in release 1.2's outline and
with its pins, so that it takes release 1.2's place in the core. Release
2.1 is the grade's tape-out base: release 2.0's function, RTL, constraints,
pins and outline, implemented again with 53 clusters of spare cells spread
over the logic, so that a later fix can be made in the metal and via layers
alone. Release 2.2 changes three details of the RTL: the serial path
rewrites the stored marks of a block whose only decoded head is skipped,
PARITY_ERRORS counts only blocks that read their word, and a ring reset
alone keeps the core's error counters. It is implemented anew in release
2.1's die and pins, again with spare cells.

![Routed cells by unit](doc/images/ild_fix_units.png)

The picture shows the cells of release 2.2's routed layout coloured by unit,
with its 54 spare clusters in mint and the tree and repair cells in brown
(`make fix-picture`, from its development build of run 2026-12-22T02:22,
whose final DEF the clean build of commit 701031c reproduced to the byte): the eight mark SRAMs at the west
end, the byte queue and the serial path west of the middle, the crossbar and
the length checkers east of it, the ring node at the south edge.
`doc/images/ild_fix_routed.png` shows the routed layout with its wires.
Release 1.0's cells by unit (run 2026-12-20T12:52, `make picture`) are
`doc/images/ild_units.png`, and the specification (Section 12.3) gives each
unit's box. Release 2.0's cells by unit and routed layout, from its release build
(`make grade-picture`), are `doc/images/ild_900_units.png` and
`doc/images/ild_900_routed.png`: the same floorplan, with 3,132 cells in
the scan unit around the head loop's new selection, against 1,470
synthesized in release 1.0. Release 2.1's cells by unit, with its 53 spare
clusters in mint and the tree and repair cells in brown (`make
spare-picture`, from its development build), are
`doc/images/ild_spare_units.png`; the grade's picture is drawn with the same
brown.

## Targets and results

The specification's targets and the results of the releases are listed
below. Release 1.0's column is its release run 2026-12-20T13:39 on the
layout that `make signoff` had built from a clean checkout of commit e5d46c8.
Release 1.1's column is run 2026-12-20T18:28 on `signoff/ild_eco.toml`, the
second sign-off run of a whole `make signoff` from a clean checkout of commit
f649dd9, which rebuilt release 1.0's layout to the byte (run
2026-12-20T17:44, with the release run's layout figures) and the ECO on it. Every
run ended in **SIGNOFF PASS** with every project check passing on the
layouts (records `runs/2026-12-20-release-1.0.rst` and
`runs/2026-12-20-release-1.1.rst`). Release 1.2's column is run
2026-12-21T00:47 on `signoff/ild_rec.toml`, on a build of the recovery from a
clean checkout (record `runs/2026-12-21-release-1.2.rst`), with the
project's own checks and power report on that layout; the last four rows
are the recovery's own targets. Release 2.0's column is run ild-900 of the
`make signoff SIGNOFF_ARGS=--record` build of a clean clone of commit
0f5ae38, started 2026-12-21T05:45 (record `runs/2026-12-21-release-2.0.rst`),
with the project's own checks on that layout; its figures are at 1.111 ns,
and the recovery's targets do not apply to it. Release 2.1's column is
run ild-2.1 of 2026-12-21T16:04 (`signoff/ild_spare.toml`, with
`--record`) on the clean `make signoff` build of commit f0c2b16, with the
project's own checks on that layout (record
`runs/2026-12-21-release-2.1.rst`); its figures equal those of the
development build (`runs/2026-12-21-spare-design.rst`). Release 2.2's
column is run 2026-12-22T05:13 (`signoff/ild_fix.toml`, with `--record`) of the
clean `make signoff` build of commit 701031c, with the project's own
checks on that layout (record `runs/2026-12-22-release-2.2.rst`). The
outline row judges the die, which every release shares and which misses
1.5:1; the miss is listed in `tb/pending`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 | Release 2.1 | Release 2.2 |
|---|---|---|---|---|---|---|---|
| clk period at SS | 1.25 ns; 1.111 ns for the 900 MHz grade | 1.25 ns | 1.25 ns | 1.25 ns | 1.111 ns | 1.111 ns | 1.111 ns |
| Setup at SS, func (extracted, 5% OCV, 38 ps uncertainty) | slack >= 0 | 20.1 ps (TT 219.3, FF 299.2; shift 939 ps) | 19.3 ps (TT 218.9, FF 298.7; shift 938 ps) | 17.3 ps (TT 213.9, FF 300.1; shift 939 ps) | 29.6 ps at 1.111 ns (TT 174.3, FF 217.7; shift 946 ps) | 32.8 ps at 1.111 ns (TT 172.6, FF 224.6; shift 944 ps) | 28.8 ps at 1.111 ns (TT 177.7, FF 229.2; shift 949 ps) |
| Hold, both modes, SS, TT and FF | slack >= 0 | 16.1 ps (FF; SS 41.1, TT 26.1) | 15.6 ps (FF; SS 41.1, TT 26.1) | 2.0 ps (FF; SS 10.3, TT 6.5) | 7.4 ps (FF; SS 21.1, TT 13.7) | 7.5 ps (FF; SS 25.6, TT 13.8) | 7.1 ps (FF; SS 26.0, TT 13.5) |
| Throughput | 32 bytes, 4 instructions per cycle | 32 bytes, 4 instructions per cycle | 32 bytes, 4 instructions per cycle | 32 bytes, 4 instructions per cycle | 32 bytes, 4 instructions per cycle (28.8 GB/s at 900 MHz) | 32 bytes, 4 instructions per cycle (release 2.0's RTL) | 32 bytes, 4 instructions per cycle |
| Latency, west to east | at most 10 cycles, fixed | 8 cycles, asserted on every qualifying fetch | 8 cycles, asserted on every qualifying fetch | 8 cycles, asserted on every qualifying fetch | 8 cycles, asserted on every qualifying fetch | 8 cycles, asserted on every qualifying fetch | 8 cycles, asserted on every qualifying fetch |
| Skew, insertion delay at SS on clk (specification 13.1, `make check-clock`) | 80 ps, 350 ps | 37.0 ps, 274.8 ps | 37.0 ps, 274.8 ps | 36.4 ps, 274.7 ps | 34.8 ps, 265.6 ps | 29.7 ps, 265.6 ps | 36.0 ps, 267.7 ps |
| SLVT share | at most 32% of cells | 12.9% | 12.9% | 6.5% | 11.6% | 11.5% (spares counted) | 11.7% (spares counted) |
| Size | about 50,000 instances, bar 75,000 | 52,599 cells synthesized, 8,253 registers; 64,241 placed | 64,280 placed (39 ECO gates); the patched RTL synthesizes to 48,183 | 62,045 placed (2,235 buffers fewer) | 50,076 cells synthesized, 8,259 registers; 58,983 placed | release 2.0's 50,076 synthesized cells; 60,133 placed, 1,325 of them spare cells | 49,646 cells synthesized (best of four builds), 8,259 registers; 60,268 placed, 1,350 of them spare cells |
| Outline | die a rectangle of 1.5:1, 46% start | die 197.424 x 134.730 um (26,599 um2), 1.465:1, missed (core 1.497:1); 45.9% at the start, 49.8% routed | unchanged, 49.9% routed | unchanged, 48.9% routed | unchanged (release 1.2's die fixed), 45.6% at the start, 49.0% routed | unchanged (release 2.0's), 45.6% at the start, 49.9% routed | unchanged (release 2.1's die): 1.465:1, missed; 45.5% at the start, 50.0% routed |
| Pins | west fetch, fills, restart; east slots, credits; south ring | every bus on its edge in bit order (pin table in the integration notes) | unchanged (abstract equal to release 1.0's) | unchanged (abstract equal to release 1.1's) | unchanged (abstract pins, outline and reserved tracks equal to release 1.2's) | unchanged (abstract equal to release 2.0's) | unchanged (abstract pins and outline equal to release 2.1's) |
| Static IR drop per rail | 3% | 0.63%, 4.4 mV (estimate: SRAM power estimated) | 0.63%, 4.4 mV (estimate) | 0.63%, 4.4 mV (estimate) | 0.71%, 5.0 mV (estimate) | 0.71%, 5.0 mV (estimate) | 0.71%, 5.0 mV (estimate) |
| Manufacturability rules | trunks M6/M7, padding, every fourth M7 track empty | held in the routed database, reserved tracks open in the abstract (own reports) | held, the three new AND4 gates padded | held, every pin-dense cell padded, no shape on a reserved M7 track | held, 55 trunk nets on M6/M7, no shape on a reserved M7 track, every pin-dense cell padded | held, 61 trunk nets on M6/M7, no shape on a reserved M7 track, every pin-dense cell padded, the spares' too | held, 45 trunk nets on M6/M7, no shape on a reserved M7 track, every pin-dense cell padded, the spares' too |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | 99.8% of lines, 99.3% of branches | release 1.1's bench and RTL | 100.0% of lines, 99.6% of branches (grade's RTL) | 100.0% of lines, 99.6% of branches (grade's RTL) | 100.0% of lines, 99.6% of branches (three cases added) |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 in control (28 of 30 with the CONFIG timing case) | 28 of 30, 19 of 20 in control (on the patched RTL) | 28 of 30, 19 of 20 in control (release 1.1's bench) | 28 of 30, 19 of 20 in control (grade's RTL) | 28 of 30, 19 of 20 in control (grade's RTL) | 28 of 30, 19 of 20 in control |
| Scan flush, reset state | every chain, no unknown control output | 8 chains flushed, all control outputs known | 8 chains flushed, all control outputs known | 8 chains flushed, all control outputs known | 8 chains flushed, all control outputs known | 8 chains flushed, all control outputs known | 8 chains flushed, all control outputs known |
| Delay buffers of the hold repairs (`make rec-count`) | release 1.2: at least 1,000 removed | not counted | 2,821 | 586 (2,235 removed) | 1,780 (`make grade-count`; a new implementation) | not counted | not counted |
| Cell area | release 1.2: at most 8,796 um2 | 8,865.5 um2 | 8,868.98 um2 | 8,638.94 um2 | 8,660.24 um2 | 8,783.04 um2, 158.41 um2 of it spare cells | 8,804.66 um2, 161.40 um2 of it spare cells |
| Leakage at SS of the cells, own report (`make rec-power`) | release 1.2: 40% below release 1.1 | 0.801 mW (1.832 with the SRAMs) | 0.800 mW (1.831 with the SRAMs) | 0.477 mW, 40.4% lower (1.508 with the SRAMs, 17.6% lower) | 0.727 mW (`make grade-power`; 1.759 with the SRAMs) | 0.714 mW (`make spare-power`; 1.745 with the SRAMs) | 0.730 mW (`make fix-power`; 1.761 with the SRAMs) |
| Power at TT under the workload (sign-off) | release 1.2: below release 1.1 | 40.23 mW | 40.23 mW | 40.08 mW | 44.02 mW at 900 MHz | 43.91 mW at 900 MHz | 44.04 mW at 900 MHz |
| Spare cells (`make spare-check`) | release 2.1: 1% to 2% of release 2.0's cell area, every logic cell within 20 um of each kind | none | none | none | none | 53 clusters of 25, 158.41 um2 (1.83%), 18.93 um at most | 54 clusters of 25, 161.40 um2 (1.86%), 18.04 um at most |

## Status

Release 2.2, the grade with the mended RTL, is **not signed off**, because
its die misses the required 1.5:1 rectangle (197.424 x 134.730 um,
1.465:1, listed in `tb/pending` by the floorplan and cell checks). The
sign-off command, which does not judge the outline, gave SIGNOFF PASS in
release run 2026-12-22T05:41 at 1.111 ns on its configuration
(`signoff/ild_fix.toml`), on the layout of the clean `make signoff` build of
commit 701031c, which ran end to end by make alone
(`runs/2026-12-22-release-2.2.rst`).

Releases 1.0 to 2.1 share that die, so they are not signed off either,
although each release run in the table below gave SIGNOFF PASS. None of
them was rebuilt or run through the sign-off command from release 2.2's
sources, which leave their RTL, flow and settings as they were; their make
targets are kept.

The RTL of release 1.0 is frozen (specification, Section 17.1); release
1.1's change stands only in the patch `eco/ild_1.1.patch`, which `make eco`
applies to a copy, release 1.2 changes only cells and wires, release 2.0's
RTL change stands only in `grade/ild_900.patch`, which `make grade-all`
applies to a copy of release 1.1's patched sources, and release 2.2's mends
and bench runs stand only in `grade/ild_2.2.patch` on the grade's copy. The
testbench is locked with the RTL, so open items stand in `tb/pending` (a
row narrower than the locked `*`), and `signoff/pending` must not exist
beside it. The block is flat, with no hardened partition, so flat timing
across a hierarchy does not apply.

Known weaknesses, none of which fails a check:

- Release 2.2's synthesis keeps the best of four builds: one build of the
  mended RTL kept a medium-effort netlist of 54,019 cells that filled the
  die to 46.7% at the start, outside 46 +/- 0.5%. The grade's netlist
  follows the build that wins more than its RTL.
- The flow holds each port's net dont_touch up to its buffer, and a flop's
  scan enable can stay on scan_en's port net. In a trial of release 2.2
  with two synthesis builds that flop was one of clk's domain, and the
  layout mode's hold check of scan_en missed by 21.5 ps at FF, which the
  repair may not mend there. Sign-off never times that path, since scan_en
  is constant in both modes; the release's layout has a ring-domain flop
  there, as release 2.1's has.
- Release 2.2's second and third change are shown only inside the wrapper
  `tb/ild_inside_tb.sv` (`make fix-inside`, `fix-inside-fails`), which
  writes the SRAM model's power-up word and relies on its output holding
  while idle, and forces the ring reset's skew onto one of two flops, which
  zero-delay RTL never produces. The bench runs alone pass on release 2.1's
  RTL too. The CONFIG load and the snapshot handshake, which the same reset
  can also open for a cycle, are covered by analysis only (specification,
  Section 11.2).
- Setup at SS has about 20 ps of margin at 800 MHz. In release 1.0 it lies
  on the head loop's paths into the serial path's queue and on the byte
  queue's clock gate enables, whose clock arrives about 175 ps before that
  of the registers that start them. Release 1.1 adds to these the paths from
  slot 1's length decoder through its new gates to the credit counter
  (10.1 ps in the flow's own timing). Release 2.0 shortens the head loop's
  end and has 29.6 ps at 900 MHz, on the same gate enables.
- Release 2.0's clean `make signoff` stopped at its check step, when one
  check's simulator build was killed by a mistaken command from another
  work tree; that check was completed in the same build and the four
  sign-off runs started by hand with the recipe's commands (record
  `runs/2026-12-21-release-2.0.rst`, Section 2).
- Release 2.0's hold at FF is 7.4 ps, the least of the releases, by its
  smaller repair margins (specification, Section 18.5). Its function rests
  on release 1.1's bench on its RTL; the proof of its netlist against
  release 1.1's RTL ended without an answer, while each netlist is proved
  against its own RTL.
- The SRAMs' power (their Liberty view's power under the workload, plus an
  estimated 1.2 mW each) is an estimate, and their Liberty view is typical
  only, so the IR drop, the power and the timing through them are estimates.
- Three mutants survive the bench: the mark array's clear queue index, a
  copy gate's test enable, and the serial decoder's kill flag held low.
  Each is read as unobservable at the ports; proofs of the first two ended
  without an answer (`runs/2026-12-20-mutant-survivors.rst`).
- The ECO's repair step sizes only the new gates, and only for setup; it
  found nothing to repair here. Buffering was not needed and is not
  scripted.
- Release 1.2's swaps spent setup slack where the layout tool's timer read
  more than sign-off's: setup at SS fell from 19.3 to 17.3 ps, and
  the restart_addr outputs' slack from about 110 to about 32 ps in the
  flow's path report, inside their budget. The timing views' input hold
  arcs grew by up to 29 ps at FF where hold buffers behind inputs were
  removed (integration notes, Section 12).
- Release 1.2's leakage target holds on the cells (40.4% lower at SS); with
  the SRAMs' estimated 1.03 mW, which the recovery cannot change, the
  design's leakage at SS is 17.6% lower. Its repair step only checks the
  routed recovery against its margins; nothing needed repair.

## Releases

| Release | Sources | Run | Verdict | Open |
|---|---|---|---|---|
| 1.0 | commit e5d46c8, with the documents of commit 3e3f259 | 2026-12-20T13:39 (`--release`) on the clean rebuild of run 2026-12-20T12:52 | SIGNOFF PASS | nothing in `signoff/pending`; the known weaknesses above |
| 1.1 | commit f649dd9 (ECO on release 1.0's layout) | run 2026-12-20T19:01 (`--release`, `signoff/ild_eco.toml`) on the clean rebuild of run 2026-12-20T18:28 | SIGNOFF PASS | nothing in `signoff/pending`; the known weaknesses above |
| 1.2 | commit 752ad16 (recovery on release 1.1's layout) | run 2026-12-21T00:58 (`--release`, `signoff/ild_rec.toml`) on the build of run 2026-12-21T00:47 | SIGNOFF PASS | nothing in `tb/pending`; the known weaknesses above |
| 2.0 | commit 0f5ae38 (the 900 MHz grade, from RTL, in release 1.2's outline and pins) | run 2026-12-21T06:34 (`--release`, `signoff/ild_900.toml`) on the build of run 2026-12-21T05:45 | SIGNOFF PASS | nothing in `tb/pending`; the known weaknesses above |
| 2.1 | commit f0c2b16 (release 2.0 with spare cells, from its stitched database) | run 2026-12-21T17:22 (`--release`, `signoff/ild_spare.toml`) on the build of run 2026-12-21T16:04 | SIGNOFF PASS | nothing in `tb/pending`; its `make signoff` was not run end to end by make alone; the known weaknesses above |
| 2.2 | commit 701031c (the grade's RTL mended, implemented anew with spare cells in release 2.1's die and pins) | run 2026-12-22T05:41 (`--release`, `signoff/ild_fix.toml`) on the build of run 2026-12-22T05:13, the clean `make signoff` of commit 701031c | SIGNOFF PASS | the die's ratio, 1.465:1 where 1.5:1 is required (two own rows in `tb/pending`); the known weaknesses above |

A clean checkout of main's head on 2026-12-21 (commit ddd4c52) rebuilt
releases 1.0, 1.1 and 1.2 to the byte and ran each through the sign-off
command again
(`runs/2026-12-21-clean-rebuild.rst`), and a clean checkout of commit
0f5ae38 rebuilt them again with release 2.0 (`runs/2026-12-21-release-2.0.rst`),
and a clean checkout of commit f0c2b16 rebuilt the four again to the byte
with release 2.1 (`runs/2026-12-21-release-2.1.rst`).
Before that, a clean checkout of commit cf0d254 rebuilt release 1.0's layout to the
byte and release 1.1's on it, and release 1.2's recovery was redone in that
build at commit 752ad16 from its resize step (records
`runs/2026-12-20-release-1.0.rst`, `runs/2026-12-20-release-1.1.rst`,
`runs/2026-12-21-release-1.2.rst`), and the integration notes
(`doc/integration.rst`) list the hand-off views and what releases 1.1, 1.2 and 2.0 change in them.

## Tools

The project needs the machine's sign-off command `signoff`, which judges
every result, and the team's synthesis, layout, simulation and equivalence
tools, described with their versions and the step each runs in
`tools/README.rst`. Pictures use OpenROAD, and KLayout merges the GDS.
Nothing else is installed beyond what `.ci/run` installs.

## Use

The test command, which CI runs on every landing:

    $ make ci

It makes the patched sources of releases 1.1, 2.0 and 2.2 and the layout
rules first, then runs the six jobs of the next table side by side, each
with its own build and sign-off folders and a fixed thread count, 15
threads in all. `make ci` prints each job's log when that job ends, and
fails when any job fails. `.ci/run` on a clean clone of commit b2d1315 with
an empty HOME took 44.1 minutes (2,648 s) on the development machine; the
eco and fix-inside jobs were the longest (2,644 and 2,363 s), each mostly
one simulator compile of the wrapper bench on one thread, and the other
jobs ended within 13 minutes. CI's own run of commit f0c2b16, with the
grade's two jobs in place of release 2.2's three, passed in 19.1 minutes
(1,146 s) on its machine.

| Job | Threads | What it runs |
|---|---|---|
| bench | 3 | the sign-off command's lock, design rules, every bench run, coverage and the mutants on release 1.0's configuration |
| eco | 1 | lock, design rules and the patched bench of release 1.1 on its RTL, lock and design rules on release 1.2's configuration, then the fills and ring runs inside `tb/ild_inside_tb.sv` on release 2.1's RTL, which must fail (`make fix-inside-fails`) |
| flow | 4 | release 1.0's flow to the routed netlist with the floorplan check and its bad cases, the equivalence check, the early sign-off run on the placed DEF, the routed-design checks and their bad cases, and the scan runs |
| fix-bench | 3 | lock, design rules, every bench run (the three runs of release 2.2's mends among them), coverage and the mutants on the configuration of release 2.2 (`signoff/ild_fix.toml`) |
| fix-inside | 1 | the fills and ring runs inside `tb/ild_inside_tb.sv` on release 2.2's RTL, which must pass with the stale SRAM word met and both skewed ring resets made (`make fix-inside`) |
| fix-flow | 3 | release 2.2's flow through legalization, its spare stage included, with the floorplan and scan check and its bad cases, the spare check on the legalized database and its bad cases, the equivalence check of the placed netlist against its RTL and the early sign-off run on the placed DEF |

`make signoff` rebuilds the current release from a clean checkout: release
2.1's layout, whose abstract and final DEF release 2.2's abstract compare
and frozen check read, then release 2.2's layout from its own synthesis to
the GDS and the hand-off views, its project checks (`make fix-checks`) and
a whole run of the sign-off command on `signoff/ild_fix.toml`. A sign-off
run's main process holds up to 10.4 GB and its sessions a few more, so
nothing heavy should run beside it. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` after a change that moves the figures. Releases 1.0 to
2.1 were last rebuilt and run through the sign-off command together by
`make signoff` at commit
ccfff0e, which ran their layouts, checks and sign-off runs in rounds.

The scripts of release 1.1's ECO (`eco/`, apart from its source patch and
design description, which release 2.2's sources still apply) and of release
1.2's recovery (`recovery/`, apart from the timing sessions that
`grade-measure` uses) are not needed by release 2.2's layout. They stay in
the tree outside `make signoff` and CI; their targets below were last run at
commit ccfff0e.

`make eco` builds release 1.1 in `build/eco`: it applies `eco/ild_1.1.patch`
to a copy of the sources, synthesizes the patched RTL as the reference for
equivalence, finds the nets that the change touches in release 1.0's routed
netlist, adds the gates to the routed database, routes and repairs the
touched nets, and writes the same outputs and views as the base flow.
`make eco-equivalence`, `eco-check-routed`, `eco-check-fails`,
`eco-scan-checks` and `eco-paths` check it.

`make rec` builds release 1.2 in `build/rec` from release 1.1's routed
database: it extracts and times each step one corner and one mode a session,
as sign-off does, removes the delay buffers that the hold repairs left room
for, swaps cells to a higher threshold voltage or a smaller drive in place,
routes the touched nets and writes the same outputs and views as the base
flow. `make rec-count` (the delay buffers of releases 1.1 and 1.2, counted
by structure), `rec-count-fails`, `rec-equivalence`, `rec-check-routed`,
`rec-scan-checks`, `rec-paths` and `rec-picture` check and draw it.
`make power`, `eco-power` and `rec-power` (`POWER_CORNER=SS`, `TT` or `FF`)
write the project's own power report of each release under the workload's
activity, and `make power-fails` shows the activity step failing on a dump
without the design.

`make grade-all` builds release 2.0 in `build/g900`: it applies
`grade/ild_900.patch` to a copy of release 1.1's patched sources and runs
the base flow's stages on it with clk at 1,111 ps, release 1.2's die and the
grade's timing settings (specification, Section 18.5). Any base-flow target
runs on the grade as `make grade-TARGET`. `make grade-checks` runs the
grade's own checks one after another: the floorplan and routed-design
checks, the abstract compare against release 1.2's, equivalence with its
RTL, the scan runs, the delay-buffer count, the own power report, and the
timing of the routed layout one corner and mode a session as sign-off does
(`grade-measure`), with the clock gates' paths (`grade-gates`).
`make grade-picture` draws its cells by unit and its routed layout.

`make spare-all` builds release 2.1 in `build/g21`: the spare stage
(`flow/spares.tcl`, specification Section 19) adds 53 clusters of spare
cells to the grade's stitched database, and the base flow's stages from
legalization on run with the grade's settings; the spare list stands in
`build/g21/spares.txt`. Any base-flow target runs on it as
`make spare-TARGET`. `make spare-check` judges the spares on the routed
database (count and area, each cluster's mix, ties, open outputs, the
flops' clock and chains, fixed places outside the keep-outs, dont_touch and
the distance from the logic to each kind), `make spare-checks` runs every
check of release 2.1 with the bad cases of the spare check and of both
chain counts, and `make spare-picture` draws its cells by unit with the
spares marked.

`make fix-all` builds release 2.2 in `build/g22`: it applies
`grade/ild_2.2.patch` to a copy of the grade's patched sources, synthesizes
the mended RTL, keeping the best of four builds by the estimate, and runs
the base flow's stages with the grade's settings, release 2.1's die and
pins, and the spare stage on its own stitched database (54 clusters). Any
base-flow target runs on it as `make fix-TARGET`. `make fix-checks` runs
every project check of release 2.2: the floorplan and scan check, the
equivalence checks, the routed-design checks and the spare check with their
bad cases, the abstract compare against release 2.1's, the scan runs and the
own power report. `make fix-picture` draws its cells by unit with the
spares marked.

Other targets: `make all` (GDS in `build/ild/final.gds`, the final netlist,
DEF and SPEF, and in `build/ild/views/` the LEF, the constraints of both
modes, a Liberty view for each of SS, TT and FF and the scan chain list; the
integration notes, Section 9, list them with the check that reads each),
`make check`, `make check-routed` (with `check-views`), `make scan-checks`,
`make equivalence`, `make early`, `make paths` (worst setup paths by group),
`make sim` (every bench run in both simulators), `make picture`,
`make restart STAGE=name`. Each layout stage
saves its database in `build/ild/` and is redone only when the content of its
inputs changes. The whole flow takes about four minutes at 8 threads.
`build/` should be a link to a folder outside the checkout.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `ild`) |
| `tb/`, `model/`, `tests/` | self-checking testbench (locked, with its list of open items `tb/pending`), reference model, test inputs |
| `constraints/` | SDC for the modes func and shift, and the layout flow |
| `flow/`, `scripts/` | layout scripts, one per stage, and the project's own checks |
| `eco/` | release 1.1: source patch and the ECO's scripts |
| `recovery/` | release 1.2: the power and area recovery's scripts |
| `grade/` | release 2.0: the 900 MHz grade's source patch and its design description's generator; release 2.1 adds only the spare stage (`flow/spares.tcl`) and its check (`scripts/check_spares.tcl`) |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configurations of the five releases, locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
