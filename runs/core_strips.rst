Band strips and channels at global route
========================================

The band's strips under the four fill-table SRAMs are the only rows along
3.1 mm of SRAMs, so every east-west net of the top either runs in them on
Metal3 and Metal5 or climbs over an SRAM on TopMetal1 and runs on Metal5.
This record measures what crosses the strips and the channels, against the
router's capacity, in two global-routed databases.

.. list-table:: Databases
   :header-rows: 1

   * - Run
     - Layout
     - Global route
   * - release_2 (core_route_20)
     - band of 58 rows, strips of seven rows (438.48 to 464.94 um), 50 um
       channels
     - first route allowed to end with overflow, the flow as committed
   * - core_band_11
     - band of 59 rows, strips of eight rows (438.48 to 468.72 um), 30 um
       channels
     - first route without the congestion allowance

How the figures were made
-------------------------

``make strip-usage`` runs two scripts on ``grt.odb``. The router writes its
global routes with ``write_guides`` (guides of the final route of the stage,
after its repairs), its gcell capacities and usage, and the connections, and
notes for every instance the first stage database that holds it. The second
script counts the nets whose guides cross each cut. Guides and the router's
own per-net segments gave the same counts at every cut that was compared.

The gcell grid is 7.2 um. A vertical cut lies on the first gcell line inside
the west and east edges of each SRAM and on the line nearest its middle. The
strip rows are the gcell rows 439.2 to 468.0 um, whose centres lie below the
SRAMs' pin edge (in core_band_11 this leaves out 0.72 um of the eighth row),
and the rows over the SRAMs run up to the band's top. The climb line is the
first gcell line above the SRAMs' pin edge, over each SRAM's width. A channel
is cut at its mid-height line.

The raw figure is the number of tracks of a layer within the cut. The router's
capacity is that of the gcell edges on the cut after the layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15, TopMetal1 0.15) and the
blockages. The database keeps, per gcell and layer, the raw capacity and a
usage that also counts closed tracks and the reserve, so the capacity was
taken as capacity less usage plus the guides across the edge. That figure
equals the capacity of the flow's congestion report in 1,455 of its 1,464
horizontal entries for release_2. A layer only carries nets across its own
direction, so vertical cuts show Metal3 and Metal5 and the other cuts show
Metal2, Metal4 and TopMetal1.

Groups follow each net back through buffers and inverters to its source:
``read0`` to ``read3`` are ``u_table.output_q[b]`` with SRAM b's outputs,
``wdat`` is ``u_table.bus_data_q`` and all that reaches ``A_DIN``, ``ctrl``
all that reaches ``A_BM``, ``A_ADDR``, ``A_MEN``, ``A_WEN`` or ``A_REN``, and
``host`` is ``u_axi``, ``u_regfile`` and the host ports. ``row_data`` crosses
no strip cut in either run and is left out of the tables below.

Nets across the strips
----------------------

Nets across each cut through the strip rows, with Metal3 and Metal5 as nets
over the router's capacity, of 69 raw tracks on each layer:

======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======= ======= ==== ======= =======
\        release_2                                                 core_band_11
-------- --------------------------------------------------------- ----------------------------
cut      nets r0   r1   r2   r3   wdat ctrl host clk  oth  Metal3  Metal5  nets Metal3  Metal5
======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======= ======= ==== ======= =======
0 west   49   12   0    0    0    1    0    21   3    12   20/29   29/57   52   21/33   31/57
0 mid    86   8    0    0    0    30   8    21   6    13   37/29   49/57   97   45/33   52/57
0 east   82   15   0    0    0    32   8    11   7    9    32/29   50/57   102  53/33   49/57
1 west   80   15   1    0    0    32   8    8    7    9    33/29   47/57   102  51/33   51/57
1 mid    87   10   5    0    0    31   16   10   7    8    40/28   47/48   98   51/32   47/45
1 east   114  27   23   0    0    27   11   9    6    11   55/29   59/57   127  64/33   63/57
2 west   117  2    0    46   18   22   13   0    4    12   57/28   60/48   129  67/33   62/57
2 mid    87   0    0    19   13   31   14   0    5    5    39/29   48/57   98   50/33   48/57
2 east   84   2    0    0    30   28   10   0    6    8    39/29   45/57   91   39/33   52/57
3 west   85   2    0    0    31   29   10   0    6    7    44/27   41/48   91   39/33   52/57
3 mid    69   1    0    0    14   29   10   1    3    11   22/29   47/57   66   29/33   37/55
3 east   11   0    0    0    4    1    0    0    1    5    5/29    6/57    6    2/33    4/57
======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======= ======= ==== ======= =======

``oth`` here joins scan and other nets. Over the SRAMs only Metal5 runs east
and west. Its router capacity over the SRAMs' interior is 182 to 194 tracks
of 445 (release_2) and 463 (core_band_11), and about 350 at the band's ends:

=========== ========= ========= ======== =========
cut         release_2           core_band_11
----------- ------------------- ------------------
\           nets      Metal5    nets     Metal5
=========== ========= ========= ======== =========
ram0 mid    116       116/182   100      100/186
ram0 east   143       143/190   135      135/194
ram1 mid    171       171/182   172      171/186
ram1 east   183       183/190   194      194/194
ram2 west   113       113/346   143      143/367
ram2 mid    94        94/182    94       94/186
=========== ========= ========= ======== =========

Over ``u_ram0`` and ``u_ram1`` 70 to 79 of these nets are the host's, and 33
to 54 belong to read bus 0. Nets that climb from the strip onto Metal5 over
each SRAM cross the climb line on TopMetal1 (nets over router capacity, of
344 raw tracks):

===== =========== ============
SRAM  release_2   core_band_11
===== =========== ============
ram0  107/98      114/98
ram1  152/98      158/98
ram2  155/101     151/101
ram3  89/98       60/99
===== =========== ============

Channels
--------

Nets across the mid-height line of each channel, as nets over router
capacity over raw tracks:

============= ========= ========= ========= ========= ========= =========
\             release_2 (50 um)             core_band_11 (30 um)
------------- --------- ------------------- -----------------------------
channel       Metal2    Metal4    TopMetal1 Metal2    Metal4    TopMetal1
============= ========= ========= ========= ========= ========= =========
south         20/25/104 59/69/104 2/4/22    24/14/62  39/39/62  2/2/13
north         20/25/104 42/73/104 0/4/22    14/14/62  37/39/62  1/2/13
============= ========= ========= ========= ========= ========= =========

At 50 um the channels use under two thirds of the router's capacity. At 30 um
the south channel has more nets than capacity on Metal2 and fills Metal4, and
the north channel fills both. The router's gcell columns do not line up with
the channel's edges, so its capacity includes parts of the neighbouring
lanes' edge gcells.

Repeaters in the strips
-----------------------

Buffers, inverters and delay cells standing in the strip rows under the
SRAMs, by the stage whose database first holds them and by their name:

================= =========================== ========= ============
First stage       Name, and what made it      release_2 core_band_11
================= =========================== ========= ============
global placement  ``rebuffer``                710       768
clock tree        ``rebuffer``                201       103
floorplan         ``rebuffer``                44        40
resize            ``load_slew``               90        137
global route      ``load_slew``               20        60
resize            ``max_cap``                 14        9
resize, route     ``fanout``                  4         14
clock tree, route ``hold``                    11        6
clock tree        tree, tck chain, root delay 79        96
global placement  port buffers                41        63
synthesis         netlist inverters, buffers  68        125
others                                        1         4
total                                         1,283     1,423
================= =========================== ========= ============

By the net they repeat, release_2's 1,283 serve the write data (361), the
SRAM controls (155), the four read buses (422, of which read 3 has 140 and
read 0 has 118), scan (83), clocks (79), the host (66) and other nets (117).
core_band_11's 1,423 split alike (write data 362, controls 184, read buses
423).

How sure each cause is:

- The stage is certain: each cell is matched by name against every stage's
  database. A cell that a later repair removed and made again under a new
  name counts with the later stage.
- ``rebuffer`` cells first seen after global placement were made by the
  timing-driven placement, since that stage runs no other repair. Whether they
  answer slack or the limits is not certain: the placement log puts the area
  that it added (+10.7%) down to repairs of slew, load and fanout limits,
  while the name is that of rebuffering for slack.
- ``rebuffer`` cells first seen after the clock tree come from the repair of
  timing in the clock tree hook (fairly sure), those after the floorplan from
  the floorplan's repair of timing (sure).
- ``load_slew`` and ``max_cap`` name slew and capacitance repair. The split
  between the two is weak: in release_2 the resize stage found 38 slew and
  276 capacitance violations (256 of them on the SRAM outputs, which stay
  unmet) and named most of its buffers ``load_slew``.

What fills the strips
---------------------

Between the band's ends the strips carry 80 to 130 nets across a section,
against a router capacity of 75 to 90 tracks on Metal3 and Metal5 together.
Metal3, with half its tracks reserved, is over capacity at every cut but
those at the band's ends and the middle of ``u_ram3``, in both runs, so the route stands only because the detailed router finishes it.
Over the SRAMs Metal5 is nearly full above ``u_ram1`` (171 to 194 nets against
182 to 194), and the TopMetal1 climbs onto it are over capacity above
``u_ram1`` and ``u_ram2`` by about half.

The write bus is the largest single user: each bit of ``bus_data_q`` and each
mask, address and enable goes to all four SRAMs, so 30 write-data and 8 to 18
control nets cross every strip section, and 361 repeaters (write data) and 155
(controls) stand under the SRAMs. The registered read buses return from each
SRAM to the centre, so read 0 and read 1 fill the east half of the western
strips and the climb over ``u_ram1``, and read 2 and read 3 the west half of
the eastern ones. The host bus runs mostly over ``u_ram0`` and ``u_ram1`` on
Metal5 (about 75 nets) and 10 to 20 nets in the western strips.

The eighth strip row of core_band_11 does not relieve this: it took more
nets (up to 129 against 117) and more repeaters (1,423 against 1,283), and the
30 um channels have no room left. A shared read bus, or write data and
controls registered near each SRAM, would take most of these nets out of the
strips, as the run record "Top outline, band and clock roots for release
1.1" notes under "What fills the strips".

The release 1.2 layout
----------------------

``make strip-usage`` on core_route_26, the layout of release 1.2 (30 um
channels, 59 rows, the placer's own buffering off, first global route
accepted without the congestion allowance), gave these figures for the
strips, as nets / router capacity / raw tracks::

    cut                    Metal3         Metal5            all
    ram0 east            52/33/69       56/57/69     108/90/138
    ram1 middle          55/32/69       49/45/69     104/77/138
    ram1 east            64/33/69       62/57/69     126/90/138
    ram2 west            58/32/69       50/45/69     108/77/138
    ram2 middle          33/33/69       51/57/69      84/90/138
    ram3 west            35/32/69       46/48/69      81/80/138

    cut                    Metal2         Metal4      TopMetal1            all
    ram1 climb           0/0/1634      16/0/1634     152/98/345    168/98/3613
    ram2 climb           0/0/1635       1/0/1635    141/101/344   142/101/3614
    south channel        26/12/62       32/32/62         2/2/13      60/46/137
    north channel        27/12/62       26/32/62         1/2/13      54/46/137

Metal3 in the strips under ``u_ram0``, ``u_ram1`` and the west half of
``u_ram2`` still carries up to twice the router's capacity, within the raw
tracks, and the climbs over ``u_ram1`` and ``u_ram2`` half as much again as
TopMetal1's capacity. The strips hold 1,362 repeaters: 502 made by the timing
repair of the clock tree step, 379 by the slew repair after placement and 118
from the netlist among them. Without the placer's own buffering, the later
repairs place about as many.

What was not measured
---------------------

The counts are of the final routes of the global route stage, after its
repairs. The first routes, before repair, were not stored and were not
measured, nor was detailed routing. The capacity comes from the router's gcell
data, and the blockage behind each figure was not taken apart: straps cover
only 8 um of the 191 um over each SRAM, which does not account for the
interior's Metal5 capacity of 7 tracks a gcell against 14 at the ends.
TopMetal2 is the chip grid's and was not counted. Each database was measured
once.
