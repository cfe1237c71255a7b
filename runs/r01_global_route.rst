r01: first global route, list size 12
=====================================

The first run of the RTL at a list size of 12 went through placement and one
global route, to judge the pin channels between the banks and the crossbar
rows.

Floorplan and placement
-----------------------

The core came out at 168.48 x 129.60 um (die 172.80 x 133.92 um) for
5,932 um² of cells with their scan flops, 48.3% of the area beside the
macros. The pin channels were set to 4.0 um, and the width to spare went into
a 19.06 um column of cell rows west of the channel buffers. The placer found
the stock density too low for the area left in rows::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.7600.

Placement ended with 44,587 cells and 1,745 taps, and functional setup met
with 215.6 ps to spare (ideal clocks, placement parasitics).

Global route
------------

The router ran its 50 extra iterations and stopped with a small overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              357845        191135           53.41%             2 /  0 /  5
   M3              464867        281905           60.64%             0 /  3 /  6
   M4              362585        166033           45.79%             3 /  0 / 30
   M5              446376        196082           43.93%             0 /  1 /  4
   M6              378710        117560           31.04%             4 /  0 / 124
   M7              403022         65610           16.28%             0 /  3 / 11
   Total          2413405       1018325           42.19%             9 /  7 / 180
   [INFO GRT-0303] Global routing runtime = 00:52:35

The congestion report puts all of it in a band 10 um wide along the west
edge of the survivor memories, most of it on M6 and at their northwest
corner. Those memories block M1 to M4, so every horizontal net that crosses
their field does so on M6. None of the six bank pin channels overflowed,
though each carried 387 to 477 nets, so the floorplan check now holds every
pin channel to 4.0 um (``PIN_CHANNEL_WIDTH``). Narrower channels were not
routed.

With global-route parasitics and no repair after routing, functional setup
fell to -167.0 ps (TNS -5,734 ps). The worst path runs from the selection
unit's rank register ``l2_count[4]`` to the crossbar selects of core 3, and
loses 396 ps on one buffered net of 57 fF whose route detoured.

Supplies of late cells
----------------------

A query on the placed database found supply pins without a net, which the
flow's own ``check_power_grid`` passed, because it sees only the pins that are
on the net. They belong to the cells that came after the grid stage (port,
timing and repair buffers, the scan output buffers and the lockup latch). The
detailed placement stage now applies the stored supply rules again, and fails
on any supply pin left open. A copy with the rules removed was seen to fail
there with ``supplies: 8329 supply pins are not connected``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - supply pins without a net, placed
     - 8,328
     - 0
   * - narrowest bank pin channel held by the check
     - none
     - 4.0 um

Not checked
-----------

No clock tree, hold repair or detailed route was run, so hold, DRC and routed
overflow are open. Repair after global route was not run either.
