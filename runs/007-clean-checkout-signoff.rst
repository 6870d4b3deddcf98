Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit b87a5d1 with an empty build
folder and an empty HOME: synthesis, the layout to GDS and views, the whole
sign-off and the project's own checks. The layout came out identical in
every recorded figure to run 006 (setup slack 1.2868 ns, hold slack 0.11725
ns, 705,243 um2 of cells, 24.492 mW, wire length 2,169,768 um), so the flow
repeats exactly at its pinned thread counts. The own checks passed (6 of 6).

The sign-off itself failed on ``record`` alone:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail exceptions: 7, recorded as 8 (within 0.02)
           fail timed_endpoints: 40699, recorded as 34148 (within 683)

The Makefile exports ``SCAN_EN_FREE`` so that the layout's repairs see the
scan enable's paths, and ``make signoff`` passed it on to the sign-off
command. The functional constraints then left ``scan_en`` free, which timed
6,551 more endpoints through the scan multiplexers and dropped one case
analysis. Run 006 had been started by hand without the variable, in the
form that the constraints intend for sign-off. Every sign-off call in the
Makefile and in the CI steps now removes the variable first. Through make,
``--only sdc,exceptions,constrained,record`` then read 34,148 endpoints and
8 exceptions, and ``record`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff, before
     - make signoff, after
   * - Timed endpoints
     - 40,699
     - 34,148
   * - Exceptions (case analyses counted)
     - 7
     - 8
   * - record
     - FAIL
     - PASS

The early sign-off in CI had read the constraints the same way; it passed
both ways.
