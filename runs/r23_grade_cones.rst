R23 Scoreboard and merge cones at 1.176 and 1.0 ns
===================================================

The specification expected three cones to miss by about 100 ps at 1.0 GHz: the scoreboard's
``s2_seq`` and ``history1`` registers into ``s3_entry``, and the formatter's free count
(``u_formatter.fmt_free``) into the merge's ``mark_ok_a`` and ``mark_ok_b``, which is the
merge's stall path. R16 found that they were not among the grade's worst paths. R23 traces
how synthesis mapped them at the two periods.

What was run
------------

``scripts/cone_compare.tcl`` times one netlist in the static timer at SS (RVT, LVT and SLVT
libraries and the two register file views) with the functional constraints of its period. It
reports, for each cone, the worst path from any start register to any end register, the cells
on it, and the cells that lie both in the fan-out of the start registers and in the fan-in of
the end registers' D pins. Path delay runs from the launch clock at the start register to the
data pin. We ran it on the working tree of ``1cb2ff5`` with two threads:

* ``make cone-compare`` on ``build/eco1/synth/bream_ftc.v`` (release 1.1's copy, 1.176 ns,
  ``constraints/func.sdc``) and ``build/grade/synth/bream_ftc.v`` (the same RTL at 1.000 ns,
  ``build/grade/src/constraints/func.sdc``), with ideal clocks and no wires.
* ``make cone-compare-routed`` on the final netlists and SPEF of release 1.1 and of the grade,
  with the constraints' propagated clocks.
* ``make cone-compare CONE_DIR=build/cones/release10 CONE_RELEASE_NETLIST=build/synth/bream_ftc.v``
  on release 1.0's netlist, from which release 1.1's layout was made by its ECO.
* ``make cone-compare-case``, which pairs the grade's netlist with release 1.1's constraints
  and must fail. It did::

      FAIL cone compare: func.sdc gives clk_core a period of 1176 ps, not 1000 ps

Every netlist and SPEF is identical (MD5) to the one in R22's build of ``f0bfb39``. Each run of
the script took 30 s on a synthesized netlist and about a minute on a routed one.

Synthesized netlists
--------------------

Delay and slack are in ps, area in um2, and Vt counts are RVT/LVT/SLVT. Cells, area and their
Vt count the cells between the start and end registers.

====================  ======  ======  ======  =====  =======  ==============================  =====  =====  =============
Cone                  Period  Delay   Slack   Depth  Path Vt  Path drives                     Cells  Area   Cells Vt
====================  ======  ======  ======  =====  =======  ==============================  =====  =====  =============
s2_seq to s3_entry    1.176   949.1   +163.2  31     7/3/21   x1 19, x2 11, x4 1              3014   343.6  1524/1002/488
s2_seq to s3_entry    1.000   781.5   +159.4  24     3/6/15   x1 11, x2 10, x4 1, x5 1, x6 1  2844   317.4  1349/703/792
history1 to s3_entry  1.176   1011.6  +119.0  30     2/13/15  x1 25, x2 5                     4062   447.9  2668/987/407
history1 to s3_entry  1.000   826.1   +115.4  21     8/7/6    x1 14, x2 7                     4204   449.8  2760/711/733
fmt_free to mark_ok   1.176   887.0   +223.7  23     9/5/9    x1 11, x2 12                    301    34.5   238/36/27
fmt_free to mark_ok   1.000   792.6   +147.5  20     8/1/11   x1 9, x2 10, x8 1               295    34.7   187/56/52
====================  ======  ======  ======  =====  =======  ==============================  =====  =====  =============

The whole fan-in of the ``s3_entry`` D pins went from 9,329 cells (1003.9 um2, SLVT 891) at
1.176 ns to 9,440 cells (1005.2 um2, SLVT 1,894) at 1.0 ns. At 1.176 ns the ``history1`` cone
was the worst ``clk_core`` path of the netlist in this setup (+119.0 ps). Release 1.0's netlist
gave 1041.8, 998.3 and 922.0 ps for the three cones at 1.176 ns (+67.7, +112.8 and +189.1 ps).

Routed layouts
--------------

====================  ======  =======  ======  =====  ========
Cone                  Period  Delay    Slack   Depth  Path Vt
====================  ======  =======  ======  =====  ========
s2_seq to s3_entry    1.176   1025.0   +60.6   30     3/13/14
s2_seq to s3_entry    1.000   869.7    +48.6   22     4/11/7
history1 to s3_entry  1.176   1032.1   +59.6   30     3/12/15
history1 to s3_entry  1.000   883.6    +47.1   20     8/10/2
fmt_free to mark_ok   1.176   1042.8   +56.2   25     6/9/10
fmt_free to mark_ok   1.000   861.6    +66.5   23     5/6/12
====================  ======  =======  ======  =====  ========

In release 1.1's layout the worst ``clk_core`` path is ``fmt_free[2]`` to ``mark_ok_a``
(+56.2 ps here), and the sign-off's five worst paths of R14 all lie in these cones. In the
grade's layout the worst is ``u_stats.inc[8]`` to ``u_stats.count[287]`` (+29.2 ps here).

What synthesis changed
----------------------

Synthesis mapped each cone again for the shorter period. Without wires the cones came out 94 to
186 ps shorter at 1.0 ns, and the two scoreboard cones kept almost the same slack as at
1.176 ns, so the release's delays did not carry over to the grade. The specification's 1,070 ps
is close to what the cones take in the release's layout (1025 to 1043 ps in this setup). The
worst paths lost 3 to 9 levels, and the fan-in of ``s3_entry`` took twice the SLVT cells (891 to
1,894) in place of RVT. The compares were restructured. On the ``history1`` path the compare
runs through 21 AO, OA, MAJ and inverter cells from 468.8 ps to an XNOR at 1160.9 ps in the
1.176 ns netlist, and through 11 cells to the XNOR at 938.1 ps in the 1.0 ns one. The
high-fanout nets got strong drivers: an INVx4 with 48 loads on ``s2_seq``, an AND2x6 and an
INVx5 on the entry select where the 1.176 ns netlist has a BUFx4 with 29 loads, and a BUFx8
with 40 loads on the merge path. None of this cost area. The ``s2_seq`` cone shrank from
343.6 to 317.4 um2, the other two changed by less than 2 um2, and the netlist grew from 9,607.3
to 9,616.4 um2 (44,490 to 44,637 cells). After layout the cones take 862 to 884 ps, within the
970 ps that the specification gives at 1.0 GHz, although the layout flow left only 723 SLVT
cells in the routed fan-in of ``s3_entry``. Lines from the ``history1`` paths::

    history1[193] to s3_entry[229] at 1.176 ns
         2   71.7  468.8 v _058412_/Y (OA332x1_ASAP7_75t_R)
         1   34.1 1160.9 ^ _058451_/Y (XNOR2x2_ASAP7_75t_L)
                  1311.6   data arrival time

    history1[193] to s3_entry[227] at 1.0 ns
         3   43.5  468.8 v _055016_/Y (AO32x1_ASAP7_75t_L)
         1   42.4  938.1 v _055062_/Y (XNOR2x2_ASAP7_75t_R)
                  1126.1   data arrival time

Not checked
-----------

* Only setup in functional mode at SS was timed. Capture mode, hold and the fast corner were
  not run.
* Our setup reads 7 to 11 ps below the sign-off's on the same routed paths. It gives +60.6 ps
  for ``s2_seq[1]`` to ``s3_entry[272]`` against the sign-off's +67.7 ps (R14), and +29.2 ps for
  ``u_stats.inc[8]`` to ``u_stats.count[287]`` against +38.8 ps (R22). We did not trace the
  difference.
* The synthesized figures have no wire delay. The synthesis log, which estimates wires from
  fan-out, gives a worst slack of -44.3 ps at 1.176 ns and -41.5 ps at 1.0 ns, on other paths.
  Its list of the 20 worst endpoints holds ``s3_entry[266]`` at -16.0 ps at 1.176 ns and none of
  these cones at 1.0 ns.
* Two syntheses of nearly the same RTL at one period differ by up to 93 ps in these cones
  (release 1.0 against release 1.1 at 1.176 ns), and part of the change between the periods may
  be of that kind. The grade's delays are below those of both releases' netlists in every cone.
* The compare structure was read from the cell types on the worst paths. The cells were not
  traced back to RTL operators.
