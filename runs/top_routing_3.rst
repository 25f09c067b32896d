Top, routing congestion, release 1.3
====================================

The top's route stage leaves overflow at its last global route, before
detailed routing. Release 1.2 left 44 tracks on 44 gcell edges. A working
build of release 1.3, before its RTL's clock gates and with the pins that
the placer chose, left 149 tracks on 142 edges, and detailed routing still
ended with no violation. The overflow was not brought to zero, and the
flow's route stage is unchanged. The released top, with release 1.2's
pins, leaves 337 tracks on 317 edges, most of them in the north strip
(Top, release 1.2's pins and the insertion window).

Figures
-------

Overflow is the router's sum at the stage's first and second global
route, against the adjusted capacity of each layer. Every edge over it
still has free tracks. The release 1.3 rows were routed from
the clock stage's database in a scratch copy, up to the second global
route, on four threads.

.. list-table::
   :header-rows: 1

   * - build
     - first global route (tracks on edges)
     - second global route (tracks on edges)
   * - release 1.2
     - 40 on 40
     - 44 on 44
   * - release 1.3 RTL, release 1.2's flow (``30b594e``)
     - 82 on 82
     - 80 on 80
   * - release 1.3 with this release's partition (reset tree and read
       registers)
     - 217 on 207
     - 149 on 142
   * - the same, second route with ``-congestion_iterations 150``
     - 217 on 207
     - 85 on 84
   * - the same, second route with ``-congestion_iterations 400``
     - 217 on 207
     - 85 on 84
   * - the same, with Metal2 to Metal4 cut by another 20% over the upper
       bank row
     - 2,342 on 999
     - 2,176 on 901
   * - the same, cut by 35%
     - 3,140 on 1,283
     - 2,849 on 1,265

The partition's pins and abstract did not change between the second and
third rows, only its timing views, through which the top's timing-driven
placement and repairs moved. Three seeds of the global router gave 251 to
344 tracks on release 1.0 (Top, routing congestion, third attempt), so the
rise from 80 to 149 is taken as within the spread of placement and not
traced further.

Cause
-----

Of the 97 edges that the congestion report lists, 91 are vertical, and all
but eight tracks lie in the upper bank row (y = 427.14 to 545.92 um). Of the 149 tracks of release 1.3:

.. list-table::
   :header-rows: 1

   * - place
     - at the row's lower edge
     - inside the row
     - at the row's upper edge
   * - inner corridor at x = 883 to 949 um
     - 8
     - 0
     - 3
   * - inner corridor at x = 1,787 to 1,853 um
     - 28
     - 25
     - 11
   * - inner corridor at x = 2,691 to 2,758 um
     - 12
     - 26
     - 11
   * - gaps between paired SRAMs
     - 9
     - 0
     - 8

The rest lie in the crossbar band (4 tracks), near the die's north edge
(2) and in a pair gap of the lower bank row (2). The picture is that of
release 1.0 and 1.2: the crossbar's wires between the central band and the
crossbar band cross the upper bank row in its three inner corridors and
its pair gaps, and the gcell rows that the SRAM edges cut have the least
room. The SRAMs block Metal1 to Metal4, so over them only TopMetal1 runs
across the row, at a pitch of 2.28 um.

Negotiation does not reach zero. The second route converges at 85 tracks
with 150 rounds and gives the same with 400. Cutting the capacity of Metal2
to Metal4 over the upper bank row, to push crossings onto TopMetal1 over the
SRAMs, multiplied the overflow instead, so the router does not take that
way out. Zero overflow needs more room across the row, wider inner
corridors or fewer crossings, both floorplan changes. The end corridors
that could give their width were found too narrow for the power grid below
19.68 um (Top, routing congestion, third attempt).

Not kept
--------

``-congestion_iterations 150`` on the second global route halves the
overflow in one run. It was not taken into the flow, since one run cannot
tell it from the seed's spread, and detailed routing, timing and sign-off
were not run on it.

Not checked
-----------

* Seeds were not run on release 1.3.
* The release 1.3 figures of the first and second rows come from a scratch
  copy of the flow cut after the second global route; detailed routing of
  that copy was not run.
