Hand-off views of the final database
====================================

The hand-off views were written by ``make views`` from ``build/tessellator_backend/6_final.odb`` (MD5
``efeb4748``) and read back by ``make views-read-back``. That database was built from commit 4745dfb with the
working tree's uncommitted changes, so it stands for no single commit. The views were written in a separate copy of
the same working tree, into which the final database, its DEF and SPEF and the stage stamps were copied. Make was
given ``-o build/tessellator_backend/6_final.odb``, because the stamps hold absolute source paths and would
otherwise have started synthesis again, so no layout stage ran. The GDS was streamed there from ``6_final.def``.
Writing the views and the stream took 7 minutes at 4 threads, and the read-back 7 minutes with two sessions at a
time.

Layout views
------------

The LEF and GDS were loaded together in KLayout, with the pin view beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - size (LEF SIZE, outline, GDS die area and extent)
     - 253.8 x 126.9 um
   * - pins
     - 962, that is 960 signal pins with VDD and VSS
   * - signal pins on M5 and M7
     - 480 and 480 (north edge 61 and 61, south edge 419 and 419)
   * - supply pins
     - VDD and VSS on 46 M9 straps, listed as area pins in the pin view
   * - pin shapes differing between LEF, GDS labels and pin view
     - 0
   * - drawn metal outside the LEF obstructions and pins
     - 0 shapes on every layer from M1 to M9
   * - obstructed share of the block, M1 to M9
     - 98.3% on each layer

The abstract blocks every metal layer over the span of its shapes, so nothing can be routed over the block. Only
the strips from x = 0 to 2.149 um and from x = 251.691 to 253.8 um, over the full height, are free on every layer.

Netlist and timing views
------------------------

Both models have 962 pins, of which 891 carry arcs. The others are VDD and VSS, 44 constant outputs, the three test
pins held by the functional case analysis and 22 unused inputs. The netlist, SDC and SPEF views, read into OpenSTA alone, gave
the database's worst slacks in every mode and corner to the last digit.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - 10.25
     - 16.86
     - 264.25
     - -0.17
   * - bist
     - 10.25
     - 16.86
     - 263.63
     - -0.17
   * - shift
     - 4423.32
     - 32.27
     - 4661.78
     - 6.42

Note that these sessions show a hold miss of 0.17 ps at FF in the database itself. They time the flow's own
parasitics with the block's constraints, and the sign-off's extraction was not run here.

One bit of each interface was timed through the SS and FF models in a top level of its own, with the clocks and
port loads of the functional constraints, and set beside the flat block at the same corner. The difference splits
into the derates, which the models do not carry, the clock port's driving cell and the port load, which the flat
block carries, and a remainder that is the model's own error.

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc
     - Corner
     - Model (ps)
     - Flat (ps)
     - Difference
     - Derates
     - Driver and load
     - Model error
   * - ``point_data[0]``
     - setup / hold
     - SS
     - -129.43 / 175.26
     - -131.18 / 220.49
     - -1.75 / 45.23
     - 21.02 / 21.30
     - -22.77 / 23.93
     - 0.00 / 0.00
   * - ``point_data[0]``
     - setup / hold
     - FF
     - -99.48 / 127.79
     - -95.10 / 147.63
     - 4.38 / 19.84
     - 11.87 / 12.05
     - -7.49 / 7.79
     - 0.00 / 0.00
   * - ``patch_data[0]``
     - setup / hold
     - SS
     - -147.87 / 182.33
     - -149.88 / 226.91
     - -2.01 / 44.58
     - 20.51 / 20.90
     - -22.52 / 23.68
     - 0.00 / 0.00
   * - ``patch_data[0]``
     - setup / hold
     - FF
     - -107.39 / 129.58
     - -103.30 / 148.98
     - 4.09 / 19.40
     - 11.45 / 11.74
     - -7.36 / 7.66
     - 0.00 / 0.00
   * - ``triangle_data[0]``
     - max / min
     - SS
     - 417.40 / 411.43
     - 471.16 / 402.85
     - 53.76 / -8.58
     - 22.44 / -21.20
     - 31.32 / 30.10
     - 0.00 / -17.48
   * - ``triangle_data[0]``
     - max / min
     - FF
     - 248.29 / 247.93
     - 273.32 / 238.10
     - 25.03 / -9.83
     - 13.02 / -12.53
     - 12.01 / 11.83
     - 0.00 / -9.13
   * - ``apb_wdata[0]``
     - setup / hold
     - SS
     - 288.47 / 10.32
     - 304.14 / 23.51
     - 15.67 / 13.19
     - 20.64 / 7.40
     - -4.97 / 5.79
     - 0.00 / 0.00
   * - ``apb_wdata[0]``
     - setup / hold
     - FF
     - 164.75 / 13.74
     - 174.43 / 20.35
     - 9.68 / 6.61
     - 12.03 / 4.13
     - -2.35 / 2.48
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold
     - SS
     - -158.45 / 219.64
     - -131.64 / 249.36
     - 26.81 / 29.72
     - 25.75 / 25.75
     - 1.06 / 3.97
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold
     - FF
     - -101.35 / 127.13
     - -85.97 / 142.69
     - 15.38 / 15.56
     - 15.14 / 15.45
     - 0.24 / 0.11
     - 0.00 / 0.00

Input arcs are the setup and hold constraints against the clock edge at the block's clock pin, and output arcs the
arrival after it. The models reproduce the underated block exactly on every input and on the latest output
arrival. They carry neither the 5% variation derates nor the macro derates, which make up as much as 26 ps of
these arcs at SS and 15 ps at FF, so the chip level must derate the block's arcs itself. The driving cells and port
loads of the flat constraints move the arcs by as much as 31 ps at SS. The models are written without them, and
the chip level supplies its own. A model written with the port loads kept was compared once: its
``triangle_data[0]`` arcs were 11.8 ps (rise) and 9.2 ps (fall) longer at every load of the table, so the 4 fF
budget would have counted twice.

An output has one arc in the model, so its earliest arrival is the late one. The model gives ``triangle_data[0]``
17.48 ps later at SS and 9.13 ps later at FF than the block's earliest path, and a hold check at the chip level on
the block's outputs is optimistic by up to that amount.

Port nets in the netlist view
-----------------------------

The first read-back of these views failed on the fast corner's setup slack, although no stage had changed:

.. code-block:: text

   fast func worst max slack: database 264.25 ps, views 265.02 ps
   FAIL fast func worst max slack from the views differs from the database's
   fast bist worst max slack: database 263.63 ps, views 264.40 ps
   FAIL fast bist worst max slack from the views differs from the database's

The path ends at ``scan_out[1]``, and its last buffer (``wire17969``) drove 8.996 fF in the database but 4.270 fF
in the views. In the database the ports ``scan_out[1]``, ``scan_out[2]`` and ``scan_out[5]`` are on nets named
``scan_out[1]17954`` and so on, while three internal nets, each driven by a buffer and feeding a slew buffer in the
reuse cache or a vertex bank collar, still carry the ports' names. ``write_verilog`` writes such a net as the port
itself and then assigns the port from its real net, so each of the three ports had two drivers in the netlist view.

The views now rename such a net to ``scan_out[1]_internal`` and so on, in every session alike, so the netlist and
SPEF agree. The read-back counts the drivers of every port in the netlist view, and reads the flat block with the
parasitics written beside the database, which before the renaming were equal to the views' apart from the date.
On the first views, the driver count gives:

.. code-block:: text

   FAIL netlist view: port scan_out[1] has 2 drivers wire14882/Y,wire17969/Y
   FAIL netlist view: port scan_out[2] has 2 drivers wire14877/Y,wire17971/Y
   FAIL netlist view: port scan_out[5] has 2 drivers wire14873/Y,wire17965/Y

.. list-table::
   :header-rows: 1

   * - Figure
     - First views
     - Views with the renamed nets
   * - ports with two drivers in the netlist view
     - 3
     - 0
   * - FF setup slack from the views, func and bist (ps)
     - 265.02 and 264.40
     - 264.25 and 263.63, as the database
   * - read-back faults
     - 2 (5 with the driver count)
     - 0

The database is unchanged, so any other netlist written from it by ``write_verilog`` still joins the three internal
nets to the ports.

Planted faults
--------------

The read-back was run twice more on copies of the final views with one file changed. With the SS model's setup
constraint on ``point_data[0]`` raised by 100 ps, it failed with 3 faults, of which:

.. code-block:: text

   FAIL slow model setup of point_data[0] is -29.43 ps, the block under the model's conditions -129.43 ps

The other two were the FF setup slack difference above, since that run used the first netlist view. With the pin
``apb_addr[5]`` removed from the LEF, it failed with 10 faults, among them:

.. code-block:: text

   FAIL M5 pin shapes differ between LEF and GDS
   FAIL GDS label apb_addr[5] on M5 lies on no LEF shape of that pin
   FAIL tessellator_backend_ss.lib pins differ from the LEF: ['apb_addr[5]']

Not checked
-----------

The GDS was not run through DRC or LVS here, and the LEF carries no antenna data, which was not checked. No chip
level was placed or routed against the abstract. Only one bit of each interface was timed through the models, the
other arcs were only parsed, and each model was timed at the constraints' 4 fF and at no load. The models cover
the functional mode alone. The BIST and shift modes have SDC views but no models. Both SPEF views hold the same
parasitics, since the kit has one set of extraction rules. Every path through a macro rests on the macros'
typical-only Liberty, so the slacks above are estimates.
