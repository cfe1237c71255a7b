r08: global route of r07, list size 13
======================================

We ran ``make global-route`` on the placed database of r07 (commit 344e6bb)
to judge congestion and the timing that routed wires give, before any work
on the clock tree. The router used 6 threads and took 74 minutes, because it
ran all 50 extra iterations.

Congestion
----------

The router stopped with overflow on every signal layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              403536        229063           56.76%             5 /  0 / 70
   M3              527799        326170           61.80%             1 /  2 / 5
   M4              409211        196950           48.13%             6 /  0 / 213
   M5              498202        239583           48.09%             1 /  1 / 20
   M6              412011        162365           39.41%             5 /  0 / 503
   M7              441330         99615           22.57%             2 /  2 / 26
   Total          2692089       1253746           46.57%            20 /  5 / 837

Of the 560 congested tiles in the report, 558 lie between x = 100 and 120 um,
over the whole height of the block. That is the west edge of the survivor
memories, as in r01 (180 overflow at a list size of 12), but now four times
worse. Of the nets that the report names, most are buffer nets of the
placer (2,760 mentions); the named ones are bank read words (``bank_word``,
576), survivor-memory write data and addresses (284), crossbar partial
selects (``picked``, 189) and engine port nets (73). The survivor memories'
own pins are on that west edge, so their 128-bit write buses land in the
same band. The survivor memories block M1 to M4, so every
horizontal net to the east part of the port strip and to the east edge must
pass along their west edge or over them on M6, and at a list size of 13 the
port strip is wider than the bank field.

Timing
------

With global-route parasitics and no repair, setup in ``func`` is -294.9 ps
(TNS -10,710 ps). The ten worst endpoints are crossbar selects of core 5,
whose path starts at the selection unit's ``l2_count`` and goes through the
active-slot mask and the selection bypass::

   place7743/Y (BUFx3_ASAP7_75t_L)   fanout 4, 71.6 fF, slew 200.0 ps,  898.4 ps
   _90642_/Y (NAND2x1_ASAP7_75t_L)   slew 219.8 ps, delay 460.4 ps, 1358.8 ps

One buffer drives 72 fF of detoured wire. This is the path that r07 already
showed as the worst at placement (+106.2 ps).

What follows
------------

- Leave a routing channel on the west side of the survivor memories, or
  move them so that the crossbar's and the port strip's east-bound nets do
  not pass their west edge; judge at the next global route.
- Change the RTL so that the crossbar selects of the command after a
  selection do not pass through ``l2_count`` and the pointer-row mux in one
  cycle: register the new rows and decode the selects next to the crossbar
  in the cycle that the permutation wait already gives, or duplicate the
  rank-select registers per consumer.
- Timing repair after global route was not run, and neither was detailed
  routing: neither makes sense with this overflow.
