Power grid of the top
=====================

The routed top passed every check of the timing, layout and decks groups but the static drop, which read
39.3% on VDD and 28.8% on VSS against the top's share of 2.5%, fed over its full M9 straps::

    fail drop/VDD: 39.273 % (at most 2.5), 275 mV at output1443 (4.401, 206.01)
    fail drop/VSS: 28.758 % (at most 2.5), 201 mV at input92 (4.239, 6.48)

Cause
-----

M8 carried one net over every second M6 pair, power over one pair's power strap and ground over the next
pair's ground strap. A partition holds 35 pairs and got stacks of both nets, and so did the top region at the
east end. A strip is 7 um high and holds one M6 pair in the south and two in the north, the lower one cut by the
partitions' keep-out west of the top region. The south pair had power M8 over it and the usable north pair
ground M8, so the south strip had no ground stack and the north strip no power stack west of x = 430 um. Those
rails were fed along their 0.288 um M6 straps from the top region, up to 430 um away. The channels hold no rows.

.. list-table:: stacks from M6 to M8 of the pdn stage, VDD / VSS
   :header-rows: 1

   * - region
     - before
     - after
   * - south strip
     - 250 / 0
     - 129 / 129
   * - north strip
     - 28 / 238
     - 147 / 258
   * - top region
     - 476 / 432
     - 630 / 630
   * - over the partitions
     - 3,451 / 3,654
     - 71,190 / 71,190

Mending the strips alone was not enough once the grid was fed at bump sites, as sign-off's ``[power]
sources`` now give it. With M8 pairs over every M6 pair and the earlier sites (every second 1.6 um M9 strap, 48 um
apart both ways), an analysis of our own with sign-off's layer resistances and source squares gave 7.7% and
8.0%. The worst points were then the partitions' supply nodes. The analysis draws each partition's 116 mW at the
middle of each of its M6 pins, and M8 and M9 (0.401 ohm a square) spread it too thinly towards the bumps.

Fix
---

The power grid stage now lays the following.

- On M8, a pair of 0.48 um straps over every M6 pair, each over its own row of cuts with 0.12 um between them,
  and seven 0.46 um fill straps of the nets in turn between pairs. No M8 strap reaches 0.5 um, from which the
  gaps would have to be 0.5 um.
- On M9, 2 um straps every 3 um, the nets in turn, with a power and a ground strap either side of each
  partition's middle.
- Stacks on every third M7 track (0.192 um) over the partitions, where the top routes one M7 segment, and every
  3.84 um over the top's own rows, where both nets now land on each pair.
- Bump sites in columns 36 um apart, three over each partition and one through its middle, and 48 um apart along
  a column. The ground sites sit on the next strap east, half a row north of the power sites. That makes 70
  power and 56 ground sites.

The stage writes the sites to ``bumps.toml`` in its layout folder, and the same list stands in the ``[power]``
table of ``signoff/shiyan_ipp.toml``, which can include no build file. The stage stops if the two differ, which
was tried once with one coordinate changed.

.. list-table:: steps, by our own analysis on the placed top (estimates)
   :header-rows: 1

   * - grid and feed
     - VDD
     - VSS
   * - M8 pairs over every pair, old sites
     - 7.7%
     - 8.0%
   * - with 2 um M8 between pairs and 2 um M9 every 4 um
     - 4.6%
     - 4.6%
   * - with stacks every 0.384 um over the partitions
     - 3.3%
     - 3.7%
   * - with M9 every 3 um and 36 um bump columns through the partitions' middles
     - 2.1%
     - 2.4%
   * - the same columns 18 um off the middles
     - 2.7%
     - 3.1%
   * - with seven fill straps between pairs and stacks every 0.192 um
     - 1.7%
     - 1.8%

Result
------

The top was rebuilt with ``make place-top route-top handoff-top`` from its floorplan, on the same netlists and
partition views, and signed off with ``--only grid,power,ir,routing,drc``. The partition's own run gave its
power, 116 mW::

    PASS  grid         7 of 7 items passed, 164 s
    PASS  power        4 of 4 items passed, 307 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  ir           2 of 2 items passed, 557 s
            pass drop/VDD: 1.6833 % (at most 2.5), 11.8 mV at u_port1 (159.84, 102.033)
            pass drop/VSS: 1.803 % (at most 2.5), 12.6 mV at u_port0 (51.84, 102.417)
            note: static, with ideal supplies: VDD at the 70 points of power.sources; VSS at the 56 points of power.sources
    PASS  drc          3 of 3 items passed, 1621 s
            note: the deck ran on 210 of the die's 1050 windows; --seed draws others
            note: 111841 markers lie in 14 rules that stock blocks break too, and are not judged
    figures: wire_length_um=1.6264e+05 power_mw=478.66

.. list-table::
   :header-rows: 1

   * - rail
     - before, full M9 straps fed
     - after, bump sites fed
     - worst point after
   * - VDD
     - 39.3%, 275 mV, north strip (4.4, 206.0)
     - 1.68%, 11.8 mV
     - ``u_port1`` supply node (159.8, 102.0), under the power column at x = 158.3
   * - VSS
     - 28.8%, 201 mV, south strip (4.2, 6.5)
     - 1.80%, 12.6 mV
     - ``u_port0`` supply node (51.8, 102.4), under the ground column at x = 53.3

The four partitions' nodes lie within 0.4 mV of each other. Elsewhere the worst VDD pins are 4.8 mV at the
result store and 3.3 mV in the south strip, and the worst VSS pins 7.5 mV in the south strip (50.3, 4.9) and
5.6 mV in the north strip. The partitions' figures are pessimistic, since their current enters along the whole
of each M6 pin.

Timing moved with the strips' stacks, through placement and the clock tree. The old grid, rebuilt in a scratch
folder, gave its +42.2 ps again. With both nets landing every 1.92 um in the strips, as before, setup fell to
+4.3 ps with 1,875 more hold buffers and a tree 33 ps slower. Every 0.96 um gave +30.7 ps, and every 3.84 um,
which was kept, +27.9 ps. The stacks over the partitions changed nothing. Flow figures of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, hold at FF
     - +42.2 ps, +14.4 ps
     - +27.9 ps, +12.8 ps
   * - top registers' mean at SS
     - 445.3 ps
     - 455.8 ps
   * - partitions' registers spread
     - 2.9 ps
     - 10.4 ps
   * - cells, cell area
     - 16,435, 1,821.4 um2
     - 16,262, 1,807.3 um2

The floorplan check passed on the placed top (``m7-use: 144303 supply landings``, ``supply-only-m8-m9``), and
the M7 check on the final one (``3835 signal and 432909 supply and pin shapes on M7, none within 0.048 um of a
track at 0.144 + k 0.192 um``), which again failed with the reserved tracks moved one track over.

Unchecked
---------

The deck ran on a fifth of the die's windows. Among its unjudged markers are 193 of M8.S.8, which the denser M8
brings. The deck asks 1 um beside any M8 edge over 1 um long, while the technology LEF asks 0.04 um between
straps under 0.5 um wide, and the M8 gaps are 0.12 um or more.

Sign-off timing was not part of this run. The bump sites are the block's proposal and wait for the chip's bump
map. The drop rests on typical-only SRAM views and is an estimate.
