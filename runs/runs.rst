Runs
====

Times in ps at the slow corner unless noted, area in um2 (cells and macros for synthesis, the
core for layouts). Hold is the worst hold slack at the fast corner once the clock tree exists,
and before it at the slow corner with ideal clocks.

.. csv-table::
   :header: Run, Commit, Stage reached, Setup WNS clk_core, Setup TNS, Hold WNS, Overflow, DRC, Area, Record

   R01, fbbc599, synthesis, -1 (estimate), n/a, n/a, n/a, n/a, "9,582", r01_synthesis_holes.rst
   R02, a76c9ba, detailed placement, +44.6, 0, -199.1 (tap inputs), n/a, n/a, "20,701", r02_first_placement.rst
