..
   ===========================================================================
   integration.rst : Maladeta-ILD integration notes
   ===========================================================================

=================================
Maladeta-ILD Integration Notes
=================================

1. Scope
========

These notes give what the level above needs to place, supply, clock, route,
time and test the block. The ports' behaviour is in the interface
specification, the implementation in the specification. Figures are read off
the routed layout of run 2026-12-20T12:52 and the views that ``make all`` builds from
it, unless another source is named.

2. Outline and pins
===================

The block is a hard macro of 197.424 um by 134.730 um (26,599 um2), placed
with its west edge toward the instruction cache and fetch unit, its east edge
toward the four decoders and its south edge toward the configuration ring.
The north edge has no pins. Every bus lies on one edge in bit order, bit 0 at
the south end of a west or east bus and at the west end of a south bus, each
pin on a track of its layer (specification, Section 12.4). The pins of each
bus are listed below. Positions are pin centres along the edge, in um from
the south-west corner.

.. table:: Pins by bus

   ====== ====================== ===== ===== ================== ============
   Edge   Bus                    Pins  Layer Span (um)          Bit 0 at
   ====== ====================== ===== ===== ================== ============
   west   fill_valid             1     M6    43.536             .
   west   fill_set               8     M6    43.792 to 45.584   south end
   west   fill_way               2     M6    45.840 to 46.096   south end
   west   fetch_way_hit          4     M6    46.864 to 47.632   south end
   west   fetch_bytes            256   M4    48.012 to 84.732   south end
   west   fetch_addr             48    M6    48.144 to 60.176   south end
   west   fetch_valid            1     M6    60.688             .
   west   fetch_ready            1     M6    60.944             .
   west   fetch_redirect         1     M6    61.200             .
   west   fetch_flush            1     M6    61.456             .
   west   fetch_restart_reply    1     M6    61.712             .
   west   fetch_exit_valid       1     M6    61.968             .
   west   fetch_exit_byte        5     M6    62.224 to 63.248   south end
   west   restart_valid          1     M6    63.760             .
   west   restart_addr           48    M6    64.016 to 76.048   south end
   east   slot 0                 174   M4    7.644 to 32.556    south end
   east   slot 1                 174   M4    39.132 to 64.044   south end
   east   credit_return          1     M4    67.356             .
   east   slot 2                 174   M4    70.668 to 95.580   south end
   east   slot 3                 174   M4    102.204 to 127.116 south end
   south  ring_in_valid          1     M5    80.076             .
   south  ring_in_write          1     M5    80.268             .
   south  ring_in_addr           8     M5    80.460 to 81.804   west end
   south  ring_in_data           32    M5    81.996 to 87.948   west end
   south  ring_out_valid         1     M5    88.140             .
   south  ring_out_write         1     M5    88.332             .
   south  ring_out_addr          8     M5    88.524 to 89.868   west end
   south  ring_out_data          32    M5    90.060 to 96.012   west end
   south  ring_clk               1     M7    98.192             .
   south  ring_rst_n             1     M5    98.460             .
   south  clk                    1     M7    98.704             .
   south  rst_n                  1     M5    98.940             .
   south  scan_en                1     M5    99.228             .
   south  test_mode              1     M5    99.420             .
   south  scan_in                8     M5    99.804 to 101.148  west end
   south  scan_out               8     M5    101.532 to 102.876 west end
   ====== ====================== ===== ===== ================== ============

The west and east pins stand 0.144 um apart on M4 (every third track) and
0.256 um apart on M6 (every fourth track), the south pins 0.192 um apart on
M5. Each slot's span holds, from the south, slot_valid[k], slot_fault[k],
slot_length[4k to 4k+3], slot_addr[48k to 48k+47] and slot_bytes[120k to
120k+119], so that each decoder faces one span of 24.9 um. The 6.6 um
between two spans are free, except for credit_return in the middle one. clk and ring_clk lie
on unreserved M7 tracks (1542 and 1534), so that the clock trunks of the
level above reach them on M7. No pin lies within 7.6 um of a corner, and the
south edge west of 80 um, in front of the SRAM groups and their channels,
has no pins. ``make check`` lists these spans from the layout and fails if a
bus leaves its edge, layer or order.

3. Supply and IR-drop share
===========================

VDD and VSS are pins on the block's own M9 straps, 0.64 um wide and running
north to south over the core (49 VDD and 48 VSS shapes). The level above
lands its grid on them; the block has no ring.

The static drop limit of 3% per rail is shared between the block and the
processor's grid, because their drops add. The block's own drop is 0.63% of
the supply (4.4 mV of the typical corner's 0.7 V, sign-off run
2026-12-20T12:52), about a fifth of the limit. It was measured with each rail
fed at every M9 strap, as a grid above does, and with each SRAM counted at
its Liberty view's power under the workload plus the specification's
estimated 1.2 mW. That leaves 2.37% of the supply (16.6 mV) on each rail for
the processor's grid from its bumps to the block's straps. The block's
figure is an estimate, since the SRAM power is one.

4. Routing over the block
=========================

M1 to M6, M8 and M9 are closed over the whole outline. On M7 every fourth
track is left empty for the routing of the level above: 771 vertical tracks,
the first centred 0.208 um from the west edge and then one every 0.256 um,
each open over the whole height with 0.048 um of clearance on either side of
its centre (specification, Section 13.2). The abstract obstructs M7 only
between them, and ``make check-abstract`` shows that the routed layout keeps
that clearance. Wires of the level above cross the block on those tracks at
the M7 default width, entering and leaving at the north and south edges.

5. Clocks and insertion delay
=============================

clk (1.25 ns) and ring_clk (5 ns) are asynchronous to each other
(interface specification, Section 4). The block's port budgets count from
the mean clock arrival at its registers (specification, Section 15.4), so
the level above balances its tree to the block's insertion delay. The timing
views carry it as clock-tree-path arcs of clk for each corner, as the next
table gives for an input slew of 20 ps (``make check-views``). The sign-off
command's mean arrival, with derates, is given beside them.

.. table:: Insertion delay of clk

   ====== ============== ============ =====================
   Corner Earliest sink  Latest sink  Sign-off mean arrival
   ====== ============== ============ =====================
   SS     229.6 ps       263.2 ps     257.9 ps
   TT     162.2 ps       189.9 ps     184.2 ps
   FF     122.5 ps       150.2 ps     142.3 ps
   ====== ============== ============ =====================

The specification's target figures (Section 13.1) for release 1.0 are an
insertion delay of 274.8 ps and a skew of 37.0 ps at SS (``make
check-clock`` on the build of run 2026-12-20T12:52). The sign-off command's
clock latency and clock skew of the release run 2026-12-20T13:39, defined
in the same section, are 257.9 ps and 21.9 ps. ring_clk reaches its 243
registers with 107.6 ps at SS. The constraints assume 38 ps of
setup and 8 ps of hold uncertainty on both clocks and 5% on-chip variation
on cells and wires, and derate the SRAMs, whose Liberty is typical only, by
10% (``constraints/ild.sdc``).

6. Boundary timing
==================

Every input goes straight to a port register and every output comes from
one. The external delays in ``constraints/ild.sdc`` are the block's budget
for the wires and logic outside (interface specification, Section 3), and
the sign-off timing of the routed block meets them at every corner, with
at least 109 ps to spare on the outputs and 114 ps on the inputs at SS
(``make paths``). The minimum external delays are zero, so hold at the
boundary assumes that a neighbour's register and wire add no delay beyond
the clock skew between it and the block; the FF timing view gives each
input's hold arc to check that at the level above.

rst_n and ring_rst_n are asserted asynchronously and released through the
block's own synchronizers. Their views have a setup arc against their clock
and no hold arc, because the constraints take the hold check off them.
scan_en and test_mode, which func mode holds constant, have no arcs. The
timing views leave out the two ``set_max_delay`` bounds between clk and
ring_clk, which join internal registers only, so no port arc depends on
them.

7. Test
=======

The block has two modes, set by the test inputs (interface specification,
Section 4). In shift mode (scan_en and test_mode high, both clocks at 5 ns)
the eight chains shift from scan_in[c] to scan_out[c] on the rising edge of
their clock. The chains run through scan flops with only an inverted
output, so a chain of an odd number of them inverts its data. They are
listed below from ``views/scan_chains.txt``, which also names each chain's
first and last flop.

.. table:: Scan chains

   ====== ======== ======= =========
   Chain  Clock    Flops   Inverted
   ====== ======== ======= =========
   0      clk      1,143   yes
   1      clk      1,144   no
   2      clk      1,144   no
   3      clk      1,143   yes
   4      clk      1,144   no
   5      clk      1,144   no
   6      clk      1,144   no
   7      ring_clk 241     yes
   ====== ======== ======= =========

The six flops of the reset synchronizers are not scanned. In shift mode the
resets are held inactive and the SRAM enables held off.

8. Reset and the first access
=============================

After rst_n rises, the block clears every stored mark word in 256 cycles of
clk and then raises fetch_ready. The four-state run of the routed netlist
sees fetch_ready high 260 cycles after rst_n rises (``make reset-x-netlist``).
The first fetch block is accepted at the first edge of clk at which
fetch_valid and fetch_ready are both high. Fills and credit returns are
ignored until the edge at which fetch_ready is first loaded high, which takes
them, and the credit counter restarts at 8. slot_valid and restart_valid are
0 from the first edge of clk with rst_n low.

After ring_rst_n rises, the first ring packet taken is the one sampled at the
third rising edge of ring_clk, and ring_out_valid is 0 until then. The core
keeps running through a ring reset with the default configuration. The
interface specification (Section 10) gives each reset alone and both
together.

9. Hand-off views
=================

``make all`` builds every view below from the routed database into
``build/ild`` (the rule files into ``build/rules``), and the project's
checks named in the last column read them.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 10 40 26

   * - File
     - Target
     - Content
     - Checked with
   * - ``final.gds``
     - ``gds``
     - layout: the routed DEF merged with the kit's cell layouts by
       KLayout. The eight fakeram7_256x34 cells are empty, since the kit
       gives the memory no layout.
     - DRC and LVS of the sign-off run
   * - ``final.def``, ``final.odb``
     - ``finish``
     - routed design with fill and tap cells, in DEF and as the layout
       database
     - ``make check-rules`` and ``check-cells``, the sign-off run
   * - ``final.v``
     - ``netlist``
     - routed netlist without fill and tap cells, scan ports included
     - ``make equivalence`` (against the RTL), the scan flush and four-
       state reset runs
   * - ``final.spef``
     - ``finish``
     - parasitics extracted with the kit's rules; one file serves every
       corner
     - the sign-off run's parasitics check
   * - ``views/ild.lef``
     - ``views``
     - abstract: outline, 1,182 signal pins (953 on M4, 104 on M5, 123 on
       M6, clk and ring_clk on M7), VDD and VSS on the M9 straps, M1 to
       M6, M8 and M9 obstructed over the outline, M7 only between the
       reserved tracks
     - ``make check-abstract`` and ``check-views`` (pins against the
       routed layout)
   * - ``views/ild_ss.lib``, ``ild_tt.lib``, ``ild_ff.lib``
     - ``views``
     - timing views at SS, TT and FF, each written in a session with that
       corner's Liberty alone and the routed parasitics, without a
       driving cell on any port
     - ``make check-views`` (pins against the netlist, clock tree arcs)
   * - ``views/ild_func.sdc``, ``ild_shift.sdc``
     - ``views``
     - constraints of func and shift mode, each written from the routed
       design's timing session in that mode
     - ``make check-views`` (clocks and case analysis)
   * - ``views/scan_chains.txt``
     - ``views``
     - length, polarity and end flops of each chain
     - ``make check-views`` (flops against the netlist), the scan flush
       run
   * - ``build/rules/layers.tcl``, ``padding.tcl``, ``tracks.tcl``
     - ``rules``
     - the manufacturability rules, derived from the kit's LEF by
       ``flow/derive_rules.tcl``: signal and trunk layer ranges, the
       padded masters and the reserved M7 tracks
     - ``make check-rules`` on the routed layout

10. Limits of the hand-off
==========================

- The eight SRAMs are fakeram7_256x34 instances. Their cells in the GDS are
  empty, and their Liberty view is typical only and used at every corner, so
  timing through them, their power and the IR drop are estimates.
- Three mutants of the RTL survive the testbench (the mark array's clear
  queue index, a copy gate's test enable and the serial decoder's kill flag
  held low). Each is read as unobservable at the ports, and none is proved
  so: two proofs ended without an answer (``runs/2026-12-20-mutant-survivors.rst``).
  A fourth, a CONFIG reload in every cycle, is caught by the ring run since
  the interface specification gives the earliest clk edge of a CONFIG write.
- Setup at SS has 20.1 ps of margin (sign-off run 2026-12-20T12:52), on the paths
  from the byte queue's segment flags and the serial path's end register into
  the serial path's queue and the byte queue's clock gate enables.
- The block is laid out flat; it contains no hardened partition.

11. Release 1.1
===============

Release 1.1 gives a near branch (E8, E9, 0F 80 to 0F 8F) with a 66 prefix
and no effective REX.W a 2-byte displacement (interface specification,
Section 6.1). It was made as a functional ECO on release 1.0's routed
layout: 39 gates were added beside the five length decoders, no cell was
removed, moved or resized, and 83 nets were routed again (record
``runs/2026-12-20-release-1.1.rst``). ``make eco`` builds its views into
``build/eco`` with the targets of Section 9.

For the level above, release 1.1 changes the following:

.. table:: Views of release 1.1 against release 1.0

   ============================== ===============================================
   View                           Change
   ============================== ===============================================
   abstract (``ild.lef``)         none: the file equals release 1.0's, and
                                  ``make eco-check-routed`` compares the
                                  pins and outline
   timing views (``ild_*.lib``)   rewritten from the ECO's layout; every
                                  value within 1.2 ps of release 1.0's at SS
                                  and 0.1 ps at TT and FF, the area 3.5 um2
                                  larger
   constraints (``ild_*.sdc``)    none: the files equal release 1.0's
   scan chain list                none: the ECO adds no register
   netlist, DEF, SPEF, GDS        39 gates and 49 nets more, 83 nets routed
                                  again
   ============================== ===============================================

The level above needs no change of floorplan, pins, clock balancing or
supply for release 1.1; it takes the new netlist, parasitics, GDS and timing
views.


12. Release 1.2
===============

Release 1.2 recovers power and cell area on release 1.1's routed layout
with the function, pins, outline and clock tree unchanged (record
``runs/2026-12-20-release-1.2.rst``). 2,235 delay buffers of the hold
repairs were removed, 6,986 cells moved to a higher threshold voltage and
3,492 to a smaller drive in place, and the touched nets were routed
again. ``make rec`` builds its views into ``build/rec`` with the targets of
Section 9.

For the level above, release 1.2 changes the following:

.. table:: Views of release 1.2 against release 1.1

   ============================== ===============================================
   View                           Change
   ============================== ===============================================
   abstract (``ild.lef``)         none: the file equals release 1.1's, and
                                  ``make rec-check-routed`` compares the pins
                                  and outline
   timing views (``ild_*.lib``)   rewritten from the recovery's layout; the
                                  clock-to-output arcs change by -6 to
                                  +118 ps at SS (-13 to +35 ps at FF), most
                                  on restart_addr, the input setup arcs by
                                  -71 to +77 ps and the input hold arcs by
                                  -38 to +63 ps at SS (-12 to +29 ps at FF),
                                  where hold buffers behind the inputs were
                                  removed; the area is 230.0 um2 smaller
   constraints (``ild_*.sdc``)    none: the files equal release 1.1's
   scan chain list                none: no register changes
   netlist, DEF, SPEF, GDS        2,235 buffers and their nets fewer,
                                  9,836 cells of another flavor or drive,
                                  10,269 nets routed again
   power                          power_mw at TT 40.08 mW against 40.23; leakage at SS of the cells 0.477 mW against 0.800 (own report)
   ============================== ===============================================

Every port still meets the budgets of Section 6 at sign-off, which counts
them from the mean clock arrival with a minimum input delay of 0. The level
above needs no change of floorplan, pins, clock balancing or supply for
release 1.2; it takes the new netlist, parasitics, GDS and timing views,
and should time its own paths to the restart_addr outputs and into the
inputs again with them, since those arcs moved the most.

13. Release 2.0, the 900 MHz grade
==================================

Release 2.0 runs clk at 900 MHz: 1.111 ns at SS in func mode, with release
1.1's function (specification, Section 18; record
``runs/2026-12-21-release-2.0.rst``). It is a new implementation from RTL in
release 1.2's outline and with its pins, SRAMs and supplies, so that it takes
release 1.2's place in the core. ``make grade-all`` builds its views into
``build/g900`` with the targets of Section 9.

For the level above, release 2.0 changes the following:

.. table:: Views of release 2.0 against release 1.2

   ============================== ===============================================
   View                           Change
   ============================== ===============================================
   abstract (``ild.lef``)         none: the file equals release 1.2's, and
                                  ``make grade-check-routed`` compares the
                                  pins and outline
   func constraints               clk at 1,111 ps, and the port budgets count
                                  from the new layout's register nearest the
                                  mean clock arrival (f0_bytes[102]); every
                                  budget, the scan ports' budgets and the
                                  crossings' bounds keep their absolute
                                  figures, so less of the period is left
                                  inside the block
   shift constraints              the reference register alone
   timing views (``ild_*.lib``)   rewritten from the new layout; the arcs of
                                  every port are new
   scan chain list                eight chains of 8,253 scan flops, six more
                                  than release 1.2's (the scan's copy of the
                                  head register), stitched anew by location
   netlist, DEF, SPEF, GDS        new: 58,983 placed cells, 8,660.2 um2 of cells
   power                          44.02 mW at TT under the workload at 900 MHz
                                  against 40.08 mW (sign-off); leakage at SS
                                  of the cells 0.727 against 0.477 mW (own
                                  report)
   SLVT share                     11.6% of the cells against 6.5%
   ============================== ===============================================

The level above times clk at 1.111 ns and balances its tree to the block's
insertion delay, which the views carry as before: at an input slew of 20 ps, clk reaches its
earliest and latest sinks at 223.0 and 254.4 ps at SS, 161.6 and 188.9 ps at
TT and 125.2 and 150.8 ps at FF (``make grade-check-routed``), against
release 1.2's 230.1 and 263.1 ps at SS. The port
budgets of Section 6 are the same absolute figures, so the outside logic
keeps its time while the block's share of the period shrinks by 139 ps. The
level above takes the new netlist, parasitics, GDS, LEF and timing views
and should time every port path again with them. The abstract and the
pins are unchanged, so the floorplan, the supply and the routing over the
block stay as for release 1.2.

14. Release 2.1, the grade with spare cells
===========================================

Release 2.1 is release 2.0 implemented again with 53 clusters of spare
cells spread over the logic (specification, Section 19; records ``runs/2026-12-21-spare-design.rst``
and ``runs/2026-12-21-release-2.1.rst``),
so that a fix found after tape-out can be made in the metal and via layers
alone. Its function, RTL, constraints, pins, outline and targets are
release 2.0's. ``make spare-all`` builds its views into ``build/g21`` with
the targets of Section 9, and ``build/g21/spares.txt`` lists every spare
with its kind, cluster, cell and place. Release 2.1 is not signed off,
because its die misses the required 1.5:1 (1.465:1), although its release
run of 2026-12-21T17:22 gave SIGNOFF PASS.

.. table:: Spare cells

   ============ ======================= =========== =========
   Kind         Cell                    Per cluster All
   ============ ======================= =========== =========
   inverter     INVx2_ASAP7_75t_R       2           106
   buffer       BUFx2_ASAP7_75t_R       1           53
   AND2         AND2x2_ASAP7_75t_R      2           106
   AND4         AND4x1_ASAP7_75t_R      2           106
   OR2          OR2x2_ASAP7_75t_R       2           106
   OR4          OR4x1_ASAP7_75t_R       1           53
   NAND2        NAND2x1_ASAP7_75t_R     1           53
   NAND4        NAND4xp75_ASAP7_75t_R   1           53
   NOR2         NOR2x1_ASAP7_75t_R      1           53
   NOR4         NOR4xp75_ASAP7_75t_R    1           53
   AOI22        AOI22x1_ASAP7_75t_R     1           53
   OAI22        OAI22x1_ASAP7_75t_R     1           53
   XOR2         XOR2x2_ASAP7_75t_R      1           53
   XNOR2        XNOR2x2_ASAP7_75t_R     1           53
   scan flop    SDFHx1_ASAP7_75t_R      2           106
   tie-high     TIEHIx1_ASAP7_75t_R     1           53
   tie-low      TIELOx1_ASAP7_75t_R     4           212
   all                                  25          1,325
   ============ ======================= =========== =========

The spares take 158.41 um2, 1.83% of release 2.0's cell area. Every input
but a flop's clock pin is tied low by a tie-low of its cluster, no output is
connected, the flops' clock pins are sinks of clk's ungated tree and the
flops are in no scan chain. No logic cell outside the SRAM channels lies
more than 20 um from a spare of each kind (18.93 um in the release layout).

A fix in metal alone, as the specification's Section 19.9 gives it, keeps
every cell in its place and changes wires and vias only: a used spare's
inputs are taken off their tie and joined to the fix's nets, and a spare
flop's data pin alone is joined, since its clock is already on the tree.
Such a fix is signed off against release 2.1's final DEF with the base
layers, ports, pins, pin order and outline kept.

For the level above, release 2.1 changes the following against release
2.0:

.. table:: Views of release 2.1 against release 2.0

   ============================== ===============================================
   View                           Change
   ============================== ===============================================
   abstract (``ild.lef``)         none: the file equals release 2.0's (and so
                                  release 1.2's), and ``make
                                  spare-check-routed`` compares the pins and
                                  outline
   func and shift constraints     the same settings, written from the new
                                  layout
   timing views (``ild_*.lib``)   rewritten from the new layout; at an input
                                  slew of 20 ps clk reaches its earliest and
                                  latest sinks at 232.7 and 260.5 ps at SS
                                  (release 2.0: 223.0 and 254.4), 165.9 and
                                  192.0 ps at TT and 128.2 and 152.8 ps at FF
   scan chain list                release 2.0's: eight chains of 8,253 scan
                                  flops; the 106 spare flops are in none
   netlist, DEF, SPEF, GDS        new: 60,133 logic cells with the spares,
                                  8,783.0 um2
   power and leakage              43.91 mW at TT under the workload at 900
                                  MHz (release 2.0: 44.02 mW, sign-off);
                                  leakage at SS of the cells 0.714 mW (own
                                  report; release 2.0: 0.727 mW)
   ============================== ===============================================

The level above should time every port path again with the new views and
balance its tree to the new insertion delay. The abstract, the pins and the
supplies are unchanged, so the floorplan and the routing over the block
stay as for releases 1.2 and 2.0. A later metal fix changes the netlist,
DEF, SPEF, GDS and timing views again, and leaves the abstract as it is.

15. Release 2.2
===============

Release 2.2 is release 2.1 with three mends of the RTL (specification,
Section 20; record ``runs/2026-12-22-release-2.2.rst``), implemented anew
in release 2.1's die and pins with 54 clusters of spare cells. ``make
fix-all`` builds its views into ``build/g22`` with the targets of Section 9,
and ``build/g22/spares.txt`` lists its spares. Seen at the ports, it
differs from release 2.1 in three ways:

* A block whose only instruction part is cut off at the end of its stream
  now has its stored word rewritten by the serial pass, so later passes over
  the same code run without a restart.
* PARITY_ERRORS no longer counts a squashed block, which reads no stored
  word. Healthy arrays keep it at 0.
* A ring reset alone keeps every core error counter.

For the level above, release 2.2 changes the following against release
2.1:

.. table:: Views of release 2.2 against release 2.1

   ============================== ===============================================
   View                           Change
   ============================== ===============================================
   abstract (``ild.lef``)         none: the file equals release 2.1's (and so
                                  releases 2.0's and 1.2's), and ``make
                                  fix-check-routed`` compares the pins and
                                  outline
   func and shift constraints     the same settings, written from the new
                                  layout
   timing views (``ild_*.lib``)   rewritten from the new layout; at an input
                                  slew of 20 ps clk reaches its earliest and
                                  latest sinks at 228.3 and 262.5 ps at SS
                                  (release 2.1: 232.7 and 260.5), 164.0 and
                                  191.7 ps at TT and 124.3 and 151.8 ps at FF
   scan chain list                eight chains of 8,253 scan flops, as
                                  before; the 108 spare flops are in none
   netlist, DEF, SPEF, GDS        new: 60,268 logic cells with 1,350 spares in
                                  54 clusters, 8,804.7 um2
   power and leakage              44.04 mW at TT under the workload at 900
                                  MHz (release 2.1: 43.91 mW, sign-off);
                                  leakage at SS of the cells 0.730 mW (own
                                  report; release 2.1: 0.714 mW)
   ============================== ===============================================

The level above should time every port path again with the new views and
balance its tree to the new insertion delay. The outline, the pins and the
supplies are unchanged, so the floorplan and the routing over the block stay
as for releases 1.2 to 2.1. Release 2.2's spare list (``build/g22/spares.txt``)
replaces release 2.1's for a later fix in metal alone.
