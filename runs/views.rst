Hand-off views of the final database
====================================

The hand-off views of release 1.0 were written by ``make views`` from the final database of the clean build of
27e700a (*Clean builds*, section Build of 541dc1d and 27e700a), and read back by ``make views-read-back``, both as
steps of ``make signoff``. The read-back found no fault:

.. code-block:: text

   ports in the netlist view: 960, LEF signal pins: 960
   pin view: 1006 shapes (area M9 46, north M5 61, north M7 61, south M5 419, south M7 419), 0 differ from the LEF
   free on every metal: 1.7% of the block
   read-back: 0 faults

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
pins held by the functional case analysis and 22 unused inputs. The netlist, SDC and SPEF views, read into OpenSTA
alone, gave the database's worst slacks in every mode and corner to the last digit. These sessions time the flow's
own extraction, so they differ from the sign-off command's figures by a few tenths of a picosecond.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - 10.00
     - 20.34
     - 264.81
     - 5.06
   * - bist
     - 10.00
     - 20.34
     - 263.93
     - 5.07
   * - shift
     - 4424.94
     - 32.27
     - 4664.83
     - 5.11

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
     - Derates
     - Driver and load
     - Model error
   * - ``point_data[0]``
     - setup / hold
     - SS
     - -126.18 / 172.93
     - -127.46 / 217.80
     - 21.09 / 21.35
     - -22.37 / 23.52
     - 0.00 / 0.00
   * - ``point_data[0]``
     - setup / hold
     - FF
     - -97.55 / 126.34
     - -93.03 / 146.06
     - 11.89 / 12.07
     - -7.37 / 7.65
     - 0.00 / 0.00
   * - ``patch_data[0]``
     - setup / hold
     - SS
     - -145.99 / 180.57
     - -147.63 / 224.63
     - 20.44 / 20.83
     - -22.08 / 23.23
     - 0.00 / 0.00
   * - ``patch_data[0]``
     - setup / hold
     - FF
     - -106.54 / 128.74
     - -102.35 / 147.96
     - 11.41 / 11.72
     - -7.22 / 7.50
     - 0.00 / 0.00
   * - ``triangle_data[0]``
     - latest / earliest arrival
     - SS
     - 422.76 / 416.04
     - 476.45 / 406.73
     - 22.68 / -21.40
     - 31.01 / 29.63
     - 0.00 / -17.54
   * - ``triangle_data[0]``
     - latest / earliest arrival
     - FF
     - 251.30 / 250.85
     - 276.53 / 240.98
     - 13.16 / -12.69
     - 12.07 / 11.94
     - 0.00 / -9.12
   * - ``apb_wdata[0]``
     - setup / hold
     - SS
     - 287.58 / 10.05
     - 302.74 / 23.72
     - 20.61 / 7.39
     - -5.45 / 6.28
     - 0.00 / 0.00
   * - ``apb_wdata[0]``
     - setup / hold
     - FF
     - 162.70 / 13.61
     - 172.07 / 20.40
     - 11.93 / 4.11
     - -2.56 / 2.68
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold
     - SS
     - -94.72 / 161.71
     - -74.17 / 191.70
     - 23.50 / 23.03
     - -2.95 / 6.96
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold
     - FF
     - -66.76 / 93.14
     - -54.70 / 108.50
     - 13.42 / 13.64
     - -1.36 / 1.72
     - 0.00 / 0.00

The models match the block exactly on every input arc and on the latest output arrival, once the derates and the
flat constraints' driver and load are set aside. The models carry neither the 5% variation derates nor the macro
derates, which make up as much as 23.5 ps of these arcs at SS and 13.6 ps at FF, so the chip level must derate the
block's arcs itself. The models are written without the driving cells and port loads, and the chip level supplies
its own. A model written with the port loads kept was compared once, on an earlier database: its
``triangle_data[0]`` arcs were 11.8 ps (rise) and 9.2 ps (fall) longer at every load of the table, so the 4 fF
budget would have counted twice.

An output has one arc in the model, so its earliest arrival is the late one. The model gives ``triangle_data[0]``
17.54 ps later at SS and 9.12 ps later at FF than the block's earliest path, and a hold check at the chip level on
the block's outputs is optimistic by up to that amount.

Port nets in the netlist view
-----------------------------

The first read-back, on a database built from 4745dfb with uncommitted changes, failed on the FF setup slack
(``database 264.25 ps, views 265.02 ps``). Three ``scan_out`` ports had left nets that keep the port's name and
still drive logic, and ``write_verilog`` joined those nets to the ports:

.. code-block:: text

   FAIL netlist view: port scan_out[1] has 2 drivers wire14882/Y,wire17969/Y
   FAIL netlist view: port scan_out[2] has 2 drivers wire14877/Y,wire17971/Y
   FAIL netlist view: port scan_out[5] has 2 drivers wire14873/Y,wire17965/Y

The same cause failed equivalence in the clean build of 8d043ef. The chain order step now renames such a net, and
the view writer stops on one. The read-back counts the drivers of every port in the netlist view.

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
