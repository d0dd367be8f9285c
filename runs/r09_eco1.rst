R09: release 1.1 event mask as an ECO on the release 1.0 layout
===============================================================

Release 1.0 was rebuilt from a clean build folder at commit ``30369b1`` (``make signoff`` on eight
threads, SIGNOFF PASS and SIGNED OFF, the same figures as R07 and R08), and the ECO script
``flow/eco1.tcl`` ran on its final database. The figures below are from sign-off's timing, frozen
and equivalence checks on the ECO layout of commit ``8d57de5`` (``signoff run
signoff/bream_ftc_eco1.toml --only timing,frozen,goals,equiv``) and from the project's checks on
the same layout. The full sign-off of both releases from a clean checkout is run R10.

What the script does
--------------------

The cells of the change are mapped by hand in the script, from the patched RTL, and the
equivalence checks judge them: ``equiv`` proves the routed netlist equal to the synthesis of the
patched copy and ``rtl`` to the patched RTL, register by register, and both pass. The script

- finds the formatter's loads of the scoreboard's event registers by what they reach (277 pins
  whose cone ends only at formatter registers' D pins) before any edit, and moves them to the new
  formatter inputs. The statistics decode and the scan path keep the registers' own nets.
- adds 250 cells: the nine ``EVENT_MASK`` flops with their write and read logic in ``u_regs``,
  the nine ``clk_core`` copies and the lookup beside the scoreboard's event code registers, 128
  data selects for the first formatter input, and the empty copy with the waiting flag.
- hangs each new flop on the leaf of the register that it sits beside, and splices it into a
  chain ahead of a flop of its own domain. The chain definition is rewritten.
- places the new cells at the mean place of their neighbours and legalizes them with every cell
  of the release locked, repairs slew and capacitance on the new and touched nets only, puts
  back every fill cell that no new cell covers, and routes the touched nets incrementally.

Against the plan
----------------

=====================  =====  ===================================================================
Figure                 R09    Goal (from the plan)
=====================  =====  ===================================================================
``cells_added``        283    at most 320: 250 cells of the change and up to 70 repair buffers
``cells_removed``      0      0
``cells_moved``        0      0
``nets_rerouted``      679    at most 760: 618 nets whose pins change, and the router's rip-ups
=====================  =====  ===================================================================

The repair added 33 buffers and resized 9 new cells. Fill cells are outside the frozen
comparison: 381 fill cells of the release lay under new cells and were removed, the rest went
back in place, and 509 new fill and decap cells closed the gaps. The detailed placer put 68 cells
up to 12 rows from their first place beside ``u_regs``, where the rows are full. Incremental
global routing of 637 nets left 2 gcell edges over their adjusted capacity with free tracks, and
detailed routing of the touched nets took 2.1 s on eight threads with no violation left. The
whole script, from loading the release to the written database, takes about 3 minutes.

.. image:: eco1.png
   :width: 100%

New gates in red and new flops in blue on the routed GDS. The mask register and its decode sit
by ``u_regs`` at the west end, the copies and the lookup by the scoreboard's event registers
(x = 218 to 225 um), and the data selects among the formatter's storage. The column of red at
x = 236 um is the repair buffers of the select nets.

First route: -181.6 ps
----------------------

The first layout missed setup by 181.6 ps at SS on formatter storage D pins::

    u_formatter.mask_core[9]$_DFF_P_/QN   500.0   slew 144.8 ps
    eco1_mask_core9 (INVx1)                596.7
    eco1_ev0_pair4 .. eco1_ev0_masked      791.1   four select levels
    eco1_keep0, load_slew10197 (BUFx3)     882.1   keep drove 128 data selects too
    eco1_in0_valid_n, eco1_ev0_valid_true 1005.3
    _073748_ .. rebuffer4502              1506.9   the release's write-enable decode
    u_formatter.storage[9][97]/D          1553.8   required 1372.2

In release 1.0 the same endpoint had 391.5 ps of slack from ``ev1_valid``, so the new logic had
to stay under about 300 ps from the registers' outputs. We removed every cell that did not do
logic on that path: the lookup now reads the copies' inverted outputs as they are and gives
whether the code's bit is clear, the 128 data selects have their own copy of the first keep
gate, both polarities of the new valids come from gates of their own rather than an inverter,
and the path's cells are SLVT. A hold miss of 21 ps on ``empty_copy`` came from its clock leaf,
which was its chain successor's; each new flop now takes the leaf of the register that it sits
beside (``fmt_free[4]`` for the empty copy). The waiting flag's NAND had been placed half way
to ``u_regs`` and loaded ``evt_valid``'s output path (port slack 99.5 to 41.7 ps); it now sits
by ``evt_valid``. Sign-off's electrical check then found 33 AXI input ports meeting the new gates
without their input buffers, and the new gates now read the buffered nets.

Setup and hold by mode
----------------------

Sign-off's figures in ps, setup at SS and hold at FF:

=========  ===============  ===============  ===============  ===============
Mode       Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
=========  ===============  ===============  ===============  ===============
func       +67.8            +67.6            +12.1            +11.8
shift      +452.6           +452.6           +12.1            +11.8
capture    +67.8            +67.6            +12.1            +11.8
=========  ===============  ===============  ===============  ===============

Both keep the margins of release 1.0 (+40 ps setup at SS, +10 ps hold at FF). The merge's path
from ``fmt_free[2]`` to ``mark_ok_a`` has no new logic and lost 1.5 ps (+69.3 to +67.8), from the
one sink that the empty copy adds to the leaf of the free count's registers. The worst hold
endpoint is now the scan input of ``storage[9][75]`` from ``ev0_data[43]``, whose net gained a data
select input (+11.8 ps).

Worst paths
-----------

The five worst setup paths of each mode at SS and the five worst hold paths at FF, from
sign-off's timing reports, written by ``make worst-paths`` (``scripts/worst_paths.tcl``). Depth
counts the cells between the launching pin and the endpoint pin, buffers and inverters
included.

.. include:: r09_worst_paths.rst

The worst setup path of both releases runs from ``u_scoreboard.s2_seq[1]`` into ``s3_entry[272]``:
30 cells, 930 ps of them in cells and 27 ps in wires. Its longest hop is one BUFx3 that drives 11
loads 77 um along the strip and slows the gate after it to 46 ps. We would try next to split or
clone that buffer toward the compare cells and to move the path's three RVT cells to SLVT, and
only then to change the compare's carry structure.

Scan chains and clocks
----------------------

=========  ===============  ===============
Chain      Release 1.0      Release 1.1
=========  ===============  ===============
0          656              665 (clk_cfg segment 69 to 78)
1, 2       656              656
3 to 12    655              656 (one clk_core copy or the empty copy each)
13 to 15   655              655
=========  ===============  ===============

The test time per pattern is set by chain 0: 665 shift cycles at the tester's 100 MHz, 6.65 us
against 6.56 us in release 1.0 (1.4% more). Chain 0 is now ten flops longer than the shortest
chain, because ``clk_cfg`` has one segment only. Moving ``clk_core`` flops from chain 0 to
other chains would balance them again, at the cost of more rerouted nets; it was not done. Scan
shift passes through all 16 chains on the ECO layout. The clock report gives ``clk_cfg`` 79
sinks (70 before) with 9.2 ps skew (7.5), ``clk_core`` 8,151 (8,141) with 27.7 ps (26.9), and
45.0 ps between ``clk_core`` and ``clk_cfg`` (44.6), all at SS within the specification's 80 ps.

Not run here
------------

Power, drop, DRC, LVS, the bench with coverage and mutants, and the faults ran in R10 and R11
only (``r10_release11.rst``).
