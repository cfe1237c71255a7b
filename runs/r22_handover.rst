r22: first layout of the mended channel hand-over
=================================================

r22 laid out the base anew after the channel hand-over mend of commit
18f978f, which changes ``rtl/channel_input.v``, ``rtl/decode_core.v`` and
``rtl/bratsk_psu.v``. It was ``make signoff NUM_CORES=10`` on a fresh clone
in an empty build folder, with the router's pinned 12 threads. It stopped
twice in the route ECO, whose fixes are commits 4c227e9 and d578b10, and
reached the base's sign-off run. The machine that ran it was replaced
before the run's figures were recorded and before the revision's ECO
finished, so its databases, logs and reports are gone. The figures below
are those read off the run while it ran. The closing run of these stages is
r23 (record ``r23_release.rst``).

Base to the detailed route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 04:42
   * - floorplan to detailed placement (51,641 cells, WNS 0 at the
       placement's estimate)
     - 04:56
   * - clock tree
     - 05:04
   * - shift-mode hold
     - 05:06
   * - global route with repair, overflow 0
     - 05:22
   * - detailed route
     - 06:28
   * - shift-mode hold on the routed wires
     - 06:30

The detailed route's violations by iteration::

   24,480  4,896  4,165  148  0

Route ECO: DPL-0036
-------------------

The route ECO repairs slew and hold on the extracted routed database and
routes again. It legalizes the repair cells with every placed cell locked,
so that only new and resized cells move.

- At 18f978f the legalizer stopped with DPL-0036: 14 of the 96 hold
  buffers, all at the bank write pins, found no site, since the cells
  around those pins were locked and the rows there are full.
- Commit 4c227e9: where the locked legalization fails, the stage frees the
  placed cells and legalizes again. That is safe here because the stage
  routes every wire again afterwards. With the legalizer's default search
  of 500 sites and 100 rows, three flip-flops of the port strip then found
  no site, and the stage stopped again.
- Commit d578b10: the second legalization searches 2,000 sites and 300
  rows, as the stage after the clock tree does. The route ECO then added
  96 cells, changed 190 nets, moved cells by 41.2 um at most, routed with
  no antenna violation and ended at 0::

     25,335  5,204  4,719  206  26  21  0

  It ran from 06:46 to 07:57, and the GDS was written at 07:58.

Sign-off of the base
--------------------

``signoff run signoff/bratsk_psu.toml -j 10`` passed 28 checks and failed
one, ``record`` (14 of 16 figures within 2%), and so ended in SIGNOFF FAIL.
The figures had moved with the new layout, chiefly setup slack, and the run
was not taken with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (recorded)
     - r22
   * - setup slack, func SS
     - +113.1 ps
     - +28.4 ps
   * - hold slack, FF
     - +0.86 ps
     - +1.11 ps
   * - synthesized cells
     - 52,428
     - 52,603
   * - cell area
     - 7,391 um²
     - 7,400 um²
   * - core area
     - 24,501 um²
     - 24,538 um²
   * - die area
     - 25,884 um²
     - 25,922 um²
   * - power on the workload
     - 94.95 mW
     - 95.08 mW

The base's own checks and the revision were not run to the end before the
machine was replaced.
