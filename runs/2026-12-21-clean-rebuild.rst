..
   ===========================================================================
   2026-12-21-clean-rebuild.rst : releases 1.0 to 1.2 rebuilt from main
   ===========================================================================

========================================================================
Run 2026-12-21T02:37 : Releases 1.0 to 1.2 Rebuilt from a Clean Checkout
========================================================================

1. Run
======

Release 1.2's layout had been built in a checkout of an earlier commit and
redone from its resize step, and the make signoff recipe changed after that
build, so the signed-off sources had not been rebuilt from nothing. Before
any change for release 2.0, ``make signoff`` ran from a clean clone of
main's head, commit ddd4c52, with ``build`` linked to an empty folder
(started 02:37, 8 threads, sign-off runs at ``-j 4``).

2. Layouts
==========

The three final DEFs came out equal to the releases' to the byte:

.. code-block:: text

   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def
   556f5b020403cacfc01e253e565e44b9dfb1d7a87e2d9be270a6f63a04ee1a72  build/eco/final.def
   32116087e5c07562fbdc806c089e5ce0ef4788dde58e868eedb60699095acbf2  build/rec/final.def

Every project check of the recipe passed on the three layouts: the
floorplan check and its two bad cases, the routed-design checks (rules,
cells, clock tree, abstract, views) and their bad cases, the equivalence of
each final netlist with its RTL (three EQUIVALENT verdicts, exit 0), the
scan flush and four-state reset on each netlist, the abstract compares of
releases 1.1 and 1.2, the delay-buffer count of release 1.2 (2,235 removed)
and its bad case, the path reports and the own power report.

3. Sign-off
===========

The recipe then started the three sign-off runs side by side. A fourth
sign-off run, of the speed grade's development layout, was running in
another work tree at the same time, and at about 03:52 the kernel's
out-of-memory killer ended the runs of releases 1.0 and 1.2 (12.0 and
7.6 GB resident). Release 1.1's run went on to the end:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs of releases 1.0 and 1.2 were repeated on the same build with the
same commands (``signoff run signoff/ild.toml -j 4 --out
build/signoff/ild`` and ``signoff/ild_rec.toml`` likewise), started 04:45
with no other sign-off run beside them. Their results are in Section 4.

The repeated runs ended as below.

.. code-block:: text

   SIGNOFF PASS ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ild-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Figures against the README
=============================

Every figure of the three runs that the README gives came out the same.

.. table:: Sign-off figures of the rebuild against the README's

   ========================= ======================= ======================= =======================
   Figure                    Release 1.0             Release 1.1             Release 1.2
   ========================= ======================= ======================= =======================
   run                       04:45 (repeated)        03:45                   04:45 (repeated)
   verdict                   SIGNOFF PASS, 29        SIGNOFF PASS, 30        SIGNOFF PASS, 30
   setup at SS               20.1 ps (README 20.1)   19.3 ps (README 19.3)   17.3 ps (README 17.3)
   hold                      16.1 ps (README 16.1)   15.6 ps (README 15.6)   2.0 ps (README 2.0)
   power at TT               40.23 mW (40.23)        40.23 mW (40.23)        40.08 mW (40.08)
   cell area                 8,865.49 um2            8,868.98 um2            8,638.94 um2
   clock latency, skew       257.9, 21.9 ps          257.9, 21.9 ps          258.4, 22.0 ps
   record items              17 of 17                17 of 17                17 of 17
   ========================= ======================= ======================= =======================

5. What failed
==============

Two of the three sign-off runs were lost to the memory of the machine,
because a fourth run had been started beside them. The recipe runs the
releases two side by side from now on (release 2.0's work), and no other
run went beside the repeated pair.
