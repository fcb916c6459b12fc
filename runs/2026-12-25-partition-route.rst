Partition routing: access to the bank pins
==========================================

The first detailed routes of ``lhe_partition`` did not close. The first run stopped with DRT-0073 on 4,914
macro pins that lay on no track, because the macros were placed with ``place_macro -exact``, which does not
snap pins to tracks. Without ``-exact`` the route ran and left violations at the banks::

    Violations left: 597 Metal Spacing on M4, 256 Lef58SpacingEndOfLine on M4, 176 Lef58EolKeepOut on M4,
    104 Corner Spacing on M4, 97 Short on M4, ...

97% of them lay 0.04 to 0.06 um inside the pin edge of the fakeregfile_128x64 banks, against the banks' M4
supply stripes. The bank's M4 obstruction starts 0.1 um inside its pin edge while its supply stripes start at
0.048 um, so the router could drop a via from M5 into that strip, and the via's M4 pad then lay within
spacing of a stripe end. Which banks were hit depended on where each bank edge fell against the M5 track grid,
which is why wider halos and a one-track offset between the two banks of a pair changed little. The
fakeram_256x64 macros, whose obstruction starts at the edge, routed clean.

An M5 obstruction over each bank's 0.1 um pin strip makes every bank pin leave on M4 into the channel. The
last four violations came from table macros stacked without a gap, whose lowest pin sat inside the spacing of
the macro below; a 0.48 um gap between the table rows clears them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
   * - route 1
     - macros placed with -exact
     - stopped, DRT-0073
   * - route 2
     - pins snapped to tracks
     - 1,494
   * - route 3
     - rows 2.5 um from the macro sides
     - 1,676
   * - route 4
     - second bank of a pair one M4 track lower
     - 1,651
   * - trial e1 (from route 4's clock tree)
     - M5 obstruction over the bank pin strips
     - 4
   * - trial f2 (from the floorplan)
     - obstruction and table row gap
     - 0

Route 4 met timing after extraction at SS in ``func``: setup +22.75 ps, hold +14.37 ps. The trials ran on
copies of the scripts; the flow now carries both changes.
