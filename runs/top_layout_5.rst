Top, release 1.2's pins and the insertion window
================================================

Release 1.3's first complete layouts let the pin placer place the pins of
both levels anew, and the partition's crossbar and control pins moved by
up to 37 um and the top's sample bus, marker and image pins by up to
110 um. The chip takes both LEFs as they were handed off, so the pins now
stand where release 1.2's final DEFs put them (``flow/*/pins.tcl``,
written by ``scripts/pin_places.py``). With those pins the top's clock
tree spread further on extracted wires than the window allows, in every
layout tried, and the adopted layout keeps its ``clk`` sinks inside the
window by 34 ps at the late end, short of the 50 ps margin.

Cause
-----

With release 1.2's pins, the top's second global route overflowed by 337
to 975 tracks, against 29 with the placer's own pins and 44 at release
1.2. Most of it lies in the north strip between x = 2,000 and 2,600 um,
where the image output's registers, its clock gates and the readout
buffers of partitions 1 and 2 meet the image pins. The clock stage's
estimates and sign-off's extraction then part by up to 0.6 ns. In the
layout with the bounded tree (second row below) the clock stage read a
spread of 0.30 ns and extraction 0.86 ns, with the bank SRAMs' clock pins
latest (``g_bank[9]`` at 5.119 ns, ``g_bank[12]`` and ``[13]`` near 4.99 ns)
and the image output's readout entries earliest (4.257 ns).

The tree builder was first left unbounded (``-max_skew 0``), and it left
0.81 ns of skew of its own, which it reported as passing. A bound of
0.3 ns brought the clock stage's spread to 0.30 ns, but not the extracted
one.

Trials
------

Each row is one layout with release 1.2's pins at both levels, through
the ECO stage. Figures are the ECO stage's, on sign-off's extraction, slow
corner; the margin is the least distance of the top's ``clk`` sinks to the
window of 4.4 to 5.1 ns after its balancing.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow (tracks on edges)
     - clk sinks (ns)
     - margin (ns)
     - setup (ns)
   * - unbounded tree, every partition output buffered
     - 367 on 346
     - 4.358 to 5.211
     - -0.111
     - +0.785
   * - tree bounded at 0.3 ns
     - 411 on 348
     - 4.359 to 5.218
     - -0.118
     - +0.769
   * - bounded, no output buffers
     - 975 on 913
     - 4.259 to 5.286
     - -0.186
     - +0.613
   * - bounded, readout outputs buffered only
     - 491 on 469
     - 4.368 to 5.164
     - -0.064
     - +0.775
   * - bounded, image output without release 1.3's gates
     - 203 on 201
     - 4.318 to 5.293
     - -0.193
     - +0.766
   * - bounded, image output without its four port gates (adopted)
     - 337 on 317
     - 4.502 to 5.066
     - +0.034
     - +0.595

The spread moves by tenths of a nanosecond between layouts that differ in
a few hundred cells, and the overflow does not follow the image output's
gates alone: without any of them it was lower, yet the spread wider. The
adopted layout gives up the image output's port gates, about 1.3 mW at
release 1.2's activity, and keeps its output and skid gates.

Not done
--------

Two fixes that the readings point to were not tried for lack of time: a
leaf buffer for each bank SRAM's clock pin on the pin's side of the SRAM,
and a rebalancing of early leaves on sign-off's extraction in the ECO
stage, as the clock stage does on estimates. The 50 ps margin at the late
end is listed as open.
