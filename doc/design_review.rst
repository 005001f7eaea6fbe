..
   ===========================================================================
   design_review.rst : faults found in the Maladeta-ILD plan
   ===========================================================================

==========================
Maladeta-ILD Design Review
==========================

1. Findings
===========

Before design work, the plan of Maladeta-ILD was worked through with concrete
cases against its requirements: ordinary operation, limits, errors and mode
changes, and its timing, clock and power budgets. Each fault below was shown
with a failing case, and the plan, now the specification (``doc/spec.rst``),
was changed to fix it. A serious fault loses or corrupts instructions or
misses the clock period. A moderate one does so only in a corner case or
leaves a rule unchecked. A minor one is an error of the text or a layout
detail that costs no function or timing.

The pin plan (spec Section 12.4) was reviewed in the same way before its
first routed run, from the requirements, the interface specification, the
floorplan sections of the specification and the pin script, with cases of
edge length against pin count and pitch, each bus's path from its pins to
its first registers, the SRAM channels' exits and the clock pins' tracks.
Its faults are DR-14 to DR-18.

The functional change of release 1.1, which gives a near branch with a 66
prefix a 2-byte displacement unless REX.W is in effect, was reviewed once
against Sections 7 and 8 of the specification by working the change's byte
strings through them. Its faults are ECO-1 to ECO-3.

The faults REC-1 to REC-5 concern the power and area recovery of release
1.2: its goals, the sign-off command's figures and the rule that releases
1.0 and 1.1 rebuild to the byte. Each was settled before the recovery's
first run.

The 900 MHz speed grade of release 2.0 was reviewed twice. Its plan (the
period, the outline, the bench and CI) was reviewed against the
constraints, the floorplan, the bench and CI before any work, and its
faults are SG-1 to SG-8. The grade's head loop, refill
accept and clock-gate enable design (spec Section 18) was reviewed once
before its RTL was written, from the requirements, the changed sections and
the trial's failing paths, with concrete cases of the selection against
Section 5.3, of the rewrite queue against Section 8.5 and of the budget
tables against the trial. Its faults are GR-1 to GR-11.

The spare cells of release 2.1 (the stage, its ties and clock, both chain
counts, CI and the clean rebuild) were reviewed as a plan against the flow,
the checks and CI before any work; its faults are SP-1 to SP-6. SP-7 was
found in the first build of release 2.1, SP-8 in the first clean
``make signoff`` with it, and SP-9 in the third.

The findings, their fixes and the test or run that covers each are listed in
the next table. Bench runs are named by their plusargs, and layout runs by
their records in ``runs/``. A check that has not been run yet is marked
open.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A loop closes with a predicted-taken JNZ that ends at byte 19 of its
       block. Nothing could end a stream inside a block, so the RET and INT3
       bytes after the branch were delivered as instructions. A taken CALL
       that crosses into the next block was dropped as a trailing partial
       instruction.
     - fetch_exit_valid and fetch_exit_byte give the last byte of a
       predicted-taken branch. The scan issues up to that byte and discards
       the rest of the block. A branch that crosses a block boundary is sent
       as both blocks, with the exit in the second.
     - Bench run with taken branches at every exit byte from 0 to 31,
       including branches that cross a block boundary, checked against the
       model. Run ``+test=branches +seed=3``.
   * - DR-2
     - serious
     - After a fill, an instruction runs from byte 28 of block A to byte 0 of
       block B. The serial rewrite stored only A's word. B's episode entered
       at byte 1 and stored bit 0 as zero, so every later pass split the
       instruction wrongly and restarted.
     - The crossing part of the last serial instruction is merged into the
       next block's word when that word is good. Otherwise serial mode
       continues through the next block (spec Section 8.5).
     - Bench run that fills lines whose code crosses every block boundary,
       runs the code twice and requires no serial episode on the second
       pass. Run ``+test=fills +seed=4``.
   * - DR-3
     - moderate
     - A fill of set 0x45, way 2 arrives in cycle t, and a block of that line
       is accepted in the same cycle. The block read the old, valid marks at
       t+1, before the clear at t+2, and applied them to the new line's
       bytes.
     - A block of the filled line accepted at or after the fill's edge whose
       read comes before the clear lands has its word flagged as cleared at
       M2, so it decodes serially. A block accepted before the fill's edge
       keeps the old marks, which fit its old bytes, and its rewrite is
       cancelled (spec Section 3.5).
     - Bench case with a fill and a fetch of the same line in the same cycle
       and in the next one, with the length check off. Run
       ``+test=fills +seed=4``.
   * - DR-4
     - moderate
     - The throughput stream, with lengths pairing to 16 bytes from byte 0,
       never crossed a block boundary, so the window's carry of partial
       instructions was not measured at peak rate.
     - The workload stream enters at byte 4, so every block ends in a partial
       instruction. The block-aligned stream is a second run.
     - Workload run with bench_bytes_per_cycle of 32 and
       bench_instructions_per_cycle of 4. Runs ``+test=workload +seed=1``
       and ``+test=aligned +seed=2``.
   * - DR-5
     - serious
     - A core redirect to C is accepted in cycle t, and a wrong mark of the
       old stream is found in C7 at t+1. The restart at the dead path's
       address overrode the redirect. A predicted-taken target already in the
       fetch unit's pipeline could also be taken as the restart's answer.
     - fetch_flush empties all stages and cancels a pending restart and the
       serial work. A restart is answered only by a redirected block whose
       address equals restart_addr. fetch_flush wins over a restart raised in
       the same cycle.
     - Bench cases with a flush in the cycles around a mismatch, and with a
       redirected block of another address arriving while a restart is
       pending. Run ``+test=restarts +seed=5``.
   * - DR-6
     - moderate
     - rst_n asserts 0.3 ns into a cycle in which fetch_ready is high. The
       fetch unit saw a transfer at the next edge while the block was in
       reset, and the block was lost.
     - The asynchronously asserted reset forces fetch_ready low at once. The
       first block after a reset starts a stream.
     - Bench run with rst_n asserted between edges during traffic, and an
       access in the first cycle after the reset and after the sweep.
       Run ``+test=resets +seed=6``.
   * - DR-7
     - moderate
     - A ring write clears a counter and a read follows in the next ring
       cycle. The read returned the old count, and a late snapshot could
       bring the count back after the clear.
     - The write clears the shadow at once. Snapshots carry a clear sequence
       bit, and one taken before the clear is discarded. A read after a clear
       returns zero or a newer count.
     - Bench case with a clear and an immediate read, and with repeated
       reads while errors are injected. Run ``+test=ring +seed=7``.
   * - DR-8
     - moderate
     - Two CONFIG writes returned the toggle to its old value. A core reset
       alone then left the core's copy at the defaults while CONFIG read
       otherwise. A ring reset loaded the defaults at once or at its release,
       depending on the toggle.
     - The core's copy takes the defaults while the synchronized ring reset
       is asserted, and the core requests CONFIG again after a core reset
       (spec Section 10).
     - Bench runs with each reset alone in mid-traffic after an even and an
       odd number of CONFIG writes, checking the configuration in effect.
       Run ``+test=resets +seed=6``.
   * - DR-9
     - serious
     - With the refill decision and its fan-out to the 576 flops of the
       48-byte window at its end, the head loop summed to about 1,780 ps
       with LVT cells against the period of 1,250 ps.
     - The accept is computed in parallel from a threshold known at the
       start of the cycle and drives only the enables of the window segments'
       clock gates. The loop is budgeted at about 1,100 ps with SLVT cells
       (spec Section 5.4).
     - Placed timing at SS of the head loop's endpoints. Record
       ``runs/2026-12-20-timing-repair.rst`` (scan endpoints at 5.7 ps of
       slack before the clock tree). Sign-off timing of the routed design in
       both modes at SS, TT and FF, records
       ``runs/2026-12-20-first-routed.rst`` and
       ``runs/2026-12-20-rtl-freeze.rst``.
   * - DR-10
     - moderate
     - Nets from a tree buffer to the clock gates, and the clk pin on the
       kit's default M5, fell outside the trunk definition, so the rule would
       have been checked on fewer nets than it names.
     - Any net of either clock that drives a buffer, an inverter or a clock
       gate is a trunk, and the clock pins are placed on unreserved M7
       tracks.
     - The report of the three rules from the routed database
       (``make check-routed``), which counts the trunks of both clocks.
       Records ``runs/2026-12-20-first-routed.rst`` and
       ``runs/2026-12-20-rtl-freeze.rst``.
   * - DR-11
     - moderate
     - The 5 um channel between two north SRAMs has rows only 1 um long after
       the row halo. A regular M9 strap pitch puts no strap over them, so the
       hold buffers placed there have no supply.
     - Each channel gets its own VDD and VSS strap pair on M9, off the
       reserved M7 tracks (spec Section 14.1).
     - The placed-design check in CI, which fails on an unconnected supply,
       and the power grid check of the full sign-off run. Record
       ``runs/2026-12-19-grid.rst`` (all shapes of VDD and VSS connected).
       Sign-off grid and IR checks of the routed design, records
       ``runs/2026-12-20-first-routed.rst`` and
       ``runs/2026-12-20-rtl-freeze.rst``.
   * - DR-12
     - serious
     - A loop has two blocks, P entered at A and Q ending in a taken branch
       to A, and a fill has cleared P's marks. The restart at A rises while
       the fetch unit, which cannot yet have seen it, offers the next pass's
       P redirected to A. That block was taken as the answer, the real
       answer followed, and P's instructions were presented twice.
     - A new input, fetch_restart_reply, marks the fetch unit's answer. Only
       a block with that bit, fetch_redirect and the address of restart_addr
       answers a restart, and the loop's own redirect is dropped (spec
       Section 8.2, interface Section 7.3).
     - Bench run with a two-block loop whose next pass is offered before the
       reply. Run ``+test=review +seed=12``.
   * - DR-13
     - serious
     - The last block of a mapped page was decoded serially up to a taken
       branch ending at byte 20, so its valid word has no marks past byte 20.
       On a later pass the branch falls through to whole instructions at
       bytes 21 to 31. The head waited at byte 21 with 11 bytes for a
       fifteenth that never came, because the next page is unmapped, and the
       core hung.
     - A fast head that stays with fewer than 15 bytes is length-decoded by
       the serial path's idle decoder. An instruction that fits in the bytes
       present without an end mark raises a missing mark, and the serial
       decode delivers it from those bytes (spec Section 5.5). The probe
       starts from signals that the serial path already reads, so the head
       loop is unchanged.
     - Bench run in which the fetch unit stops after such a block. Run
       ``+test=review +seed=12``. Routed timing of the probe's paths, record
       ``runs/2026-12-20-rtl-freeze.rst``.

   * - DR-14
     - moderate
     - Pin plan review. The interface specification (Section 12) gave the
       placer's layers, 625 pins on M4, 104 on M5 and 451 on M6. The pin
       plan puts 953 on M4, 104 on M5, 123 on M6 and 2 on M7, so an
       integrator would plan M6 access for 328 pins that lie on M4.
     - The interface specification gives the plan's layer counts, and the
       pin table of the integration notes is taken from the floorplan log
       of the signed-off run.
     - Floorplan check ``pin order`` (edge, layer and order of every bus),
       in CI, with its failing case ``tests/cases/pin_swap.sed``.
   * - DR-15
     - minor
     - Pin plan review. The specification put clk on the unreserved M7
       track nearest the middle of the south edge (98.704 um), but the
       script took the track at 98.896 um, and its formula always took a
       track of index 1 modulo 4, which would be a reserved one if the
       rules reserved index 1.
     - The script takes the track nearest the middle and steps to its
       neighbour if that track is reserved (clk on track 1542).
     - Floorplan check ``clock pins``, which now requires each clock pin to
       be centred on an unreserved track, in CI.
   * - DR-16
     - minor
     - Pin plan review. ring_clk and ring_rst_n lay east of clk while the
       84 ring pins and the ring node lay west of it, so the ring_clk trunk,
       held to M6 and M7, crossed the entry of the core clock.
     - ring_clk is placed two track periods west of clk (98.192 um), with
       ring_rst_n between the two clocks and rst_n east of clk.
     - Floorplan log and trunk layers in the routed rules report
       (``make check-rules``) of run 2026-12-20T12:52.
   * - DR-17
     - minor
     - Pin plan review. The script and the plan said that the set bits of
       fetch_addr lie nearest the channel mouths of both SRAM groups. The
       north group's address pins are 71 to 76 um north of them. The
       review also counted a 597 ps path from those pins to the north
       SRAMs. That path does not exist, since the set bits reach the SRAMs
       from the F0 registers in the next cycle.
     - The text names only the south group's mouths and address pins at
       the band's south edge. No change to the layout.
     - Sign-off timing of the F0 to SRAM paths, in the SRAM pin group of
       the path report (``make paths``) of run 2026-12-20T12:52.
   * - DR-18
     - minor
     - Pin plan review. Section 12.2 said the north group is flush with the
       north edge. The macros end at 128.40 um and the core at 130.41 um,
       which left seven rows over the group that could be reached only over
       the macros.
     - The tap stage's vertical halo now covers that strip, so its rows are
       cut. Section 12.2 gives the 2.01 um gap, which keeps the macros on
       the 2.16 um grid.
     - Floorplan log (rows cut) and the unit picture of run 2026-12-20T12:52,
       with no cell over the north group.
   * - ECO-1
     - moderate
     - Release 1.1 change. 66 E8 11 22 33 44 decodes under the new rule as a
       4-byte call (66 E8 11 22) followed by other bytes, but the examples
       of spec Section 7.13 still gave it length 6, so the specification
       contradicted its own rule.
     - The row becomes 66 E8 11 22 with length 4, and the change's strings
       join the examples. A second table gives the examples whose length
       differs in release 1.0.
     - The decode examples, checked against the model at the start of every
       run and sent through the block, back to back and across a block
       boundary, in run ``+test=decode +seed=11``.
   * - ECO-2
     - minor
     - Release 1.1 change. 66 E8 11 22 33 44 worked against the introduction
       of spec Section 7, which said that the decode follows the cited
       manual. The manual ignores the prefix and gives 6, while the change
       gives a 4-byte call. Withdrawing choice 1 would also have removed the
       record of the departure.
     - Choice 1 of spec Section 7.10 is rewritten in place with the new rule
       and release 1.0's, and the introduction of Section 7 says that this
       choice departs from the manual.
     - Run ``+test=decode +seed=11``, with 66 E8 11 22 at length 4 among its
       examples.
   * - ECO-3
     - moderate
     - Release 1.1 change. 66 48 0F 84 11 22 33 44. Choice 5 said only that a
       REX byte not immediately before the opcode counts one byte. Here the
       REX byte precedes the 0F escape, so the wording read as if REX.W were
       ignored, which gives 6 bytes where Section 7.3 gives 8. In release 1.0
       no length of map 0F depended on rex_w.
     - Choice 5 says that a REX byte immediately before the opcode or its 0F
       escape byte takes effect, as Section 7.3 has it.
     - Run ``+test=decode +seed=11``, with 66 48 0F 84 11 22 33 44 at
       length 8 among its examples.

   * - REC-1
     - serious
     - Release 1.2 work. Release 1.1's cell area, 8,868.98 um2, already met
       an area goal of 8,869.0, and nothing counted hold buffers, so a run
       that removed 50 buffers passed every goal.
     - The goals of ``signoff/ild_rec.toml`` hold cells_removed at 1,000 or
       more and the cell area at the dry run's estimate, and ``make
       rec-count`` counts the delay buffers of both layouts by structure and
       fails below 1,000 removed.
     - The release 1.2 sign-off run of ``runs/2026-12-21-release-1.2.rst``
       and its buffer count.
   * - REC-2
     - serious
     - Release 1.2 work. power_mw is taken at TT, where 1,018 hold buffers
       moved it by under 0.1 mW and every SLVT swap together saves about
       0.08 mW, so a 5% cut of the logic's power was out of reach and would
       have blocked the release run.
     - The threshold swaps are judged by the project's own power report at
       SS (``make rec-power``), and the power_mw goal is set from the dry
       run's estimate.
     - The own power reports at SS and TT and the power_mw goal of the
       release 1.2 sign-off run.
   * - REC-3
     - serious
     - Release 1.2 work. A structural search finds the output buffer of
       slot_valid[0], with ample slack, and removes it, and sign-off's
       electrical check fails on a port without a buffer.
     - The structural rule leaves out every buffer whose input or output net
       reaches a port, and the swaps leave such buffers unchanged.
     - Sign-off's electrical check on release 1.2.
   * - REC-4
     - serious
     - Release 1.2 work. The timing fix of the hold difference placed in
       ``tools/layout/eco.tcl`` or ``extraction.tcl`` changes release 1.0's
       routed repair at its 16 ps margin, so release 1.0's and 1.1's final
       DEFs change.
     - The fix stands only in the recovery's own scripts
       (``recovery/session.tcl``, ``extract.tcl``); no input of a release
       1.0 or 1.1 stage changes.
     - The byte-equal final DEFs of releases 1.0 and 1.1 in the clean
       ``make signoff``.
   * - REC-5
     - minor
     - Release 1.2 work. The bench run again on release 1.2's configuration
       takes CI from 18.1 to about 23.5 minutes.
     - CI runs only the lock and design checks on release 1.2's
       configuration (``make ci-rec-design``); its bench is release 1.1's,
       which ``ci-eco-bench`` runs.
     - The CI time of a clean clone.
   * - SG-1
     - serious
     - Release 2.0 work. constraints/ild.sdc fixed clk at 1,250 ps and the
       modes stood in the included common settings, so the grade would be
       timed at 1.25 ns and its period goal would fail. The design
       description's 1.25 ns would put the bench and the power check at the
       wrong period, and a scan budget of 0.4 times the period (444 ps) would
       fall under the 500 ps asked.
     - clk's functional period comes from ILD_CLK_PERIOD (1,250 ps by
       default); the scan budgets are fixed at 500 and 2,000 ps. Each
       configuration carries its own modes, and the grade's func mode sets
       1,111 ps. grade/design_json.py gives clk a period and target of 1.111
       ns in the grade's design description.
     - The grade's sign-off run and the byte-equal releases 1.0 to 1.2 of the
       clean make signoff.
   * - SG-2
     - serious
     - Release 2.0 work. The floorplan derives the outline from the
       synthesized area, and release 1.2's die comes back only within a 6 um2
       window; 0.5 um2 more adds a site column (26,606 um2), past the die
       goal and the abstract compare. With the outline pinned, the
       starting-utilization check passes only for 7,830 to 8,068 um2 of
       scan-sized cells.
     - ILD_DIE_SIZE fixes the die at release 1.2's 197.424 x 134.730 um;
       without it the outline is derived as before. Each attempt records its
       scan-sized area against the band.
     - The starting-utilization check and the abstract compare on the grade.
   * - SG-3
     - serious
     - Release 2.0 work. The locked bench is release 1.0's, so on the grade's
       RTL the decode test's 66 E8 11 22 33 44 gives 4 against 6 and fails;
       tests in new files add no run, since the twelve runs are taken.
     - The grade's sources are release 1.1's patched copy with the grade's
       patch on top, bench, model and templates included; any added test goes
       into the copied test include inside an existing run.
     - The grade's bench, coverage and mutants.
   * - SG-4
     - serious
     - Release 2.0 work. serial_end[51] to g_segment[0].u_gate/ENA (-125 ps
       at 1.111 ns) and g_segment[1].serial to serial_path.queue[3][34] (-128
       ps) share the gate's clock, so moving the gate 43 ps later leaves the
       enables at -82 ps and the loop's paths at -171 ps.
     - Spec Section 18.3 budgets the enables and the segment registers' paths
       in one table, with the gate's clock arrival and the gated branch's
       latency as lines of both; the loop end is shortened in the RTL instead
       of moving the gate.
     - The one budget table and the attempt records.
   * - SG-5
     - serious
     - Release 2.0 work. The grade's CI without coverage and mutants would
       pass a change that left 25 of 30 mutants caught, and make ci's jobs
       one after another would take about 26 minutes.
     - CI runs the grade's lock, design, bench, coverage and mutants, its
       flow through placement with the floorplan, scan and equivalence checks
       and the early run, with make ci's jobs side by side.
     - The grade's mutants in CI and the clean-clone CI time.
   * - SG-6
     - minor
     - Release 2.0 work. WINDOW_BYTES of 40, which Section 15.1 rules out,
       was allowed.
     - The window stays at 64 bytes.
     - The grade's RTL (the patch leaves WINDOW_BYTES alone).
   * - SG-7
     - minor
     - Release 2.0 work. The restart_valid compare (-22.9 ps at 1.111 ns) and
       the credit backlog (-24.9 ps) were missing from the known classes.
     - Both are classes of the trial record.
     - The trial record, runs/2026-12-21-grade-trial.rst.
   * - SG-8
     - minor
     - Release 2.0 work. Section 5.4's loop budget is 140 ps below the
       measured loop path.
     - Spec Section 18.2 measures the loop step by step at 1.111 ns beside
       Section 5.4's budget.
     - The trial record and spec Section 18.2.
   * - GR-1
     - serious
     - Grade design. When nothing is consumed the five-way select has no room
       or emptied bit: after a kill, count 0 and a block waiting, the window
       never accepts, and a redirected block with its entry at byte 5 into an
       empty window would leave the head on dead byte 0 and take 9 cycles.
     - Section 18.2 adds the none case (head and count kept, room = count at
       most 32, emptied = count equal to 0) and keeps Section 5.3's accept
       and Section 5.2's entry load after the select.
     - The grade's bench: release 1.1's twelve runs on the grade's RTL
       (+test=restarts +seed=5 and +test=workload +seed=1 among them),
       100% of lines covered, in the grade's sign-off run. The proof of
       the grade's placed netlist against release 1.1's RTL (make
       grade-function) ended without an answer and is listed open.
   * - GR-2
     - serious
     - Grade design. A serial instruction from byte 28 of block A ending at
       offset 1 of block B, which is not serial, must queue A's word and B's
       merged word in one cycle; the text chose one entry.
     - Section 18.4 builds the first word for the skip and the issue cases
       and the second, merged word, from registers; the late terms choose the
       first word and enable both writes.
     - The grade's bench in its sign-off run (the proof against release
       1.1's RTL ended without an answer).
   * - GR-3
     - serious
     - Grade design. The skip candidate picked by the skip target is one byte
       off: with the next entry byte at 8 the head would move to 9.
     - The skip candidate is the skip target less one, or the last byte
       present (Section 18.2's table).
     - The grade's bench in its sign-off run (the proof against release
       1.1's RTL ended without an answer).
   * - GR-4
     - serious
     - Grade design. The enable path branches off before the trial's 238 ps
       tail, so the grade cannot take the loop's whole gain off it; the
       table's enable column needed a tail of -40 ps.
     - The grade's columns of Section 18.3 are measured from the runs, not
       budgeted; the accept is formed from the candidates' room bits at the
       select.
     - The attempt records, runs/2026-12-21-grade-attempts.rst.
   * - GR-5
     - serious
     - Grade design. For an enable that starts at a register behind its own
       gate, moving the gate later with its branch unchanged delays launch
       and capture alike: the enable keeps its slack and the loop paths lose
       the time.
     - Section 18.3 states the rule by the branch latency and the segment
       registers' lateness, and the gates stay where the tree builder puts
       them.
     - The attempt records.
   * - GR-6
     - serious
     - Grade design. The candidate side was not budgeted: the end vectors'
       fan-out into the candidates and the count register's path after the
       select could take the 66 ps left.
     - Section 18.2's table gives the measured candidate side. The first
       grade attempt found the count's subtraction after the encode the worst
       path (-3.2 ps at placement), so the bytes left are picked by one-hot
       from the tables.
     - The attempt records.
   * - GR-7
     - serious
     - Grade design. fetch_flush to scan.credits (-37.2 ps at global routing)
       seemed to stay an early term of the credit count.
     - fetch_flush reaches the count only through the slot checkers' unused
       credit, which the grade selects last with the first issue; Section
       18.4 says so.
     - The attempt records (credit paths at global routing).
   * - GR-8
     - minor
     - Grade design. Section 18.4 gave the restart outputs more than 35 ps of
       slack where the trial measured 4.4 ps.
     - The text quotes 4.4, 41.0 and 35.0 ps, and the three classes are
       checked at every routed stage.
     - The attempt records.
   * - GR-9
     - minor
     - Grade design. The marker, the kill term, the per-segment write
       condition, the credit saturation and the serial decode and table
       classes were not stated.
     - Section 18.2 and 18.4 state each.
     - The grade's bench in its sign-off run.
   * - GR-10
     - minor
     - Grade design. No area estimate against the band of Section 18.1: 110
       one-bit 64-way selects could leave it.
     - Each attempt's scan-sized area at the floorplan is recorded against
       the band.
     - The attempt records.
   * - GR-11
     - minor
     - Grade design. The queue entries must keep the block's rewritable flag
       and the check against a fill in the same cycle.
     - The entries keep both as Section 8.5 gives them (Section 18.4).
     - The grade's bench in its sign-off run.
   * - SP-1
     - serious
     - Spares. Spare flops with their clock pins tied would make check_setup
       report unclocked register pins, failing the floorplan check's
       constraints verdict, the early run in CI and sign-off's constrained
       check.
     - Their clock pins are on clk as sinks of the ungated tree, with data,
       scan-in and scan-enable tied (spec Section 19.5).
     - The floorplan check and the early run on release 2.1's placed DEF
       (``runs/2026-12-21-spare-design.rst``).
   * - SP-2
     - serious
     - Spares. Spares created after global placement reach the scan stitch,
       which takes every scan flop, so they would join chains 0 to 6 (or
       stop the stage with no known clock), and both chain counts (8,253
       against 8,253) count every scan flop.
     - The spare stage stands between the stitch and legalization, and both
       counts take spare flops apart, each with a failing case (spec
       Section 19.4 and 19.8).
     - The floorplan and views checks on release 2.1 and their bad cases
       (``tests/cases/spare_flop_renamed.sed``).
   * - SP-3
     - serious
     - Spares. A sixth CI job repeating the grade's flow from synthesis,
       with a second legalization, proof and early run, would take 16
       threads on 15 cores or push the grade's 12.2-minute job past 20
       minutes.
     - Release 2.1 starts from the grade's stitched database, its stage
       runs in the grade's flow job, and its proof and early run would
       replace the grade's if the time passed 20 minutes.
     - The clean-clone CI time (README).
   * - SP-4
     - serious
     - Spares. Five levels in make signoff take about four and a half hours
       (builds and checks about 85 minutes, two rounds of whole runs of up
       to 58 minutes, the release run), and a run was seen at 12.0 GB, so
       two clean rebuilds, or a trial beside three runs, do not fit one
       day's work or the memory.
     - One recorded clean make signoff serves as the uninterrupted rebuild,
       ild-2.1 runs in its first round and its release run follows at once,
       three runs side by side at most.
     - The clean ``make signoff`` of commit f0c2b16
       (``runs/2026-12-21-release-2.1.rst``): builds and checks of the five
       layouts in two hours; its first round of three runs ran the machine
       out of memory, whose fix is SP-9.
   * - SP-5
     - minor
     - Spares. dont_touch does not stop detailed placement, which the clock
       tree and hold stages run again, so a spare list written at insertion
       would give stale places.
     - Spares fixed in place after legalization, and the list written from
       the final database (spec Section 19.5 and 19.6).
     - The spare check on the routed database (spare places).
   * - SP-6
     - minor
     - Spares. The unit colours are shared by every picture's script, so
       changing the grey of the grade's tree and repair cells would leave
       release 1.0's picture stale.
     - The colour is an option of the picture script (--flow-colour):
       releases 1.0 to 1.2 keep theirs, the grade's and release 2.1's
       pictures draw those cells in brown.
     - The committed pictures and their make targets (grade-picture,
       spare-picture).
   * - SP-7
     - serious
     - Spares. The first build left every spare flop's clock pin open: the
       spare stage joined only pins of type SIGNAL, and a clock pin's type
       is CLOCK. The floorplan check's constraints verdict failed on 106
       unclocked pins, while the spare check, which skipped the same pins,
       passed.
     - Both scripts take pins of type SIGNAL and CLOCK, and the spare check
       reads each flop's clock pin by name; a bad case with a spare flop's
       clock open fails it.
     - ``tests/cases/spare_clock_open.tcl`` in make check-spares-fails, and
       the spare check on the first build's legalized database (FAIL spare
       flops, ``runs/2026-12-21-spare-design.rst``).
   * - SP-8
     - serious
     - Rebuild. The first clean ``make signoff`` with release 2.1 (started
       09:17) stopped in its check step: the checks' sub-makes (the scan
       runs of releases 1.1 and 1.2 among them) look at release 1.0's
       stamps side by side, and all wrote the same ``grt.stamp.new``; one
       moved it away under another (``mv: cannot stat``). The same race
       had passed unseen in release 2.0's rebuild.
     - Each make writes its sums to a file of its own, named by its
       shell's process id, before comparing; the stamps' contents and
       dates are as before.
     - Eight makes side by side on the rules' stamp, three rounds: 7 of 24
       failed with the old rule, none with the new; the check step of the
       clean ``make signoff`` of commit f0c2b16 passed
       (``runs/2026-12-21-release-2.1.rst``).
   * - SP-9
     - serious
     - Rebuild. The third clean ``make signoff`` with release 2.1 (commit
       f0c2b16, from 12:44:54 on a quiet machine) built and checked the
       five layouts in two hours and started its first round of three
       sign-off runs at 14:47. At 15:30 the machine had 1.2 GB of its 47 GB
       left, and the kernel stopped the largest process for want of memory:
       run ild-2.1's main process (10.4 GB resident), 2,602 s in. SP-4's
       bound of three runs counted a run's 12 GB without the sessions that
       it starts.
     - Rounds of two runs at most: releases 2.1 and 2.0, then 1.0 and 1.1,
       then 1.2; the release run of 2.1 beside the last round.
     - The next clean ``make signoff`` (open until it has run).

2. Figures found sound
======================

The following parts of the plan were recomputed in the same pass and needed
no change: the 46-byte minimum window and the exclusion of 40 bytes, the FIFO
depth of 4 against the registered fetch_ready, 8 credits against the 7-cycle
credit loop, the all-zero cleared word, the 256-cycle sweep, overlong
instructions capped at 15 bytes with slot_fault, the 8-cycle latency, the M2
stage at about 1.05 ns, port budgets with 400 ps or more of slack through the
port registers, the pin counts per edge, the outline of about 180 x 120 um,
a clock insertion delay of about 270 ps with LVT buffers, an IR drop of about
9 mV at a 40 um strap pitch, and a crossbar wiring demand well below the
supply.

A later pass over the specification worked through three further cases that
it already settles. Unmarked instructions before an exit are issued up to the
exit byte, which counts as an end, so the length check restarts the stream at
the first of them (interface Section 7.1). A block accepted at the edge at
which fetch_flush is sampled is kept as the first block of the new stream
(interface Section 5.3). Two clears of one counter while a snapshot is in
flight mark that snapshot stale, so a read after them returns 0 or a newer
count (spec Section 10.3). Run ``+test=review +seed=12`` covers them.

The same pass found that the plan held only the trunks from the clk port to
M6 and M7, so the ring_clk tree could route its trunks on M3 to M5 while the
report, using the same definition, passed. DR-10 had already defined a trunk
as a net of either clock, and the routed report counts the trunks of both
(80 of clk and 2 of ring_clk in ``runs/2026-12-20-rtl-freeze.rst``).
