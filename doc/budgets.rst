Partition budgets
=================

The bank partition ``bvh_bank`` is hardened once and placed four times around the spine, the west copies
(``u_bank0``, ``u_bank2``) in R0 and the east copies (``u_bank1``, ``u_bank3``) in MY. Its SDC
(``constraints/bvh_bank.sdc``) gives every port the time that the spine takes outside the partition, and all four
copies share that one abstract. So each budget must hold for the worst of the four copies, and the partition's
timing is judged against these budgets alone (runs bank-24, bank-27 and bank-29).

Clock reference
---------------

Every budget counts from the mean clock arrival at the partition's own registers. The SDC takes it from
``at_mean_arrival clk``, which names the register nearest the mean at each corner as the reference pin of every
input and output delay. An input delay is the time after that arrival at which the spine's data reaches the pin,
and an output delay is the time that the spine needs after the pin. Every minimum delay is 0, so hold inside the
partition is closed against data that changes at the reference arrival itself.

The mean arrival after the partition's clock pin, with a BUFx4 driving the pin, in run bank-24:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Reference register
   * - SS
     - 255.6
     - ``u_fill.g_word[1].word_data[41]``
   * - TT
     - 188.4
     - ``u_decode.header_q[64]``
   * - FF
     - 151.0
     - ``u_decode.g_child[7].record[4]``

At the top the H-tree drives the clock pin from a tap, and the spine's registers are balanced to the tap arrival
plus the partition's own mean insertion. A spine register and a partition register therefore count from nearly the
same arrival, and what is left between them is given under Clock below.

Budgets
-------

The functional budgets of ``constraints/bvh_bank.sdc``, with the 943 ps period and 30 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Constraint
     - Outside, max / min (ps)
     - Left inside at SS (ps)
   * - Command (``cmd_valid``, ``cmd_row``, ``cmd_octant``, ``cmd_meta``)
     - 32
     - ``set_input_delay``
     - 750 / 0
     - 163, to the command register beside the pins
   * - Fill (``fill_valid``, ``fill_row``, ``fill_word``, ``fill_data``)
     - 140
     - ``set_input_delay``
     - 750 / 0
     - 163, to the fill register beside the pins
   * - Response (``rsp_valid``, ``rsp_meta``, ``rsp_node``)
     - 789
     - ``set_output_delay``
     - 750 / 0
     - 163, from the clock pin through the output register to the pins
   * - Reset (``rst_n``)
     - 1
     - ``set_input_delay``
     - 550 / 0
     - 363, to the valid bits across the partition
   * - Scan enable (``scan_en``)
     - 1
     - ``set_input_delay``
     - 400 / 0
     - 513, for its tree of about 340 ps to every scan flop and clock gate
   * - Scan data and test mode (``scan_in[1:0]``, ``test_mode``)
     - 3
     - ``set_input_delay``
     - 470 / 0
     - 443
   * - Scan out (``scan_out[1:0]``)
     - 2
     - ``set_output_delay``
     - 470 / 0
     - 443
   * - Clock (``clk``)
     - 1
     - ``create_clock``, BUFx4 driver
     - period 943, uncertainty 30 setup and 8 hold
     - not a budget, see Clock

The inside share is the period less the budget and the setup uncertainty. Every command, fill and response register
sits beside its pins, so the spine keeps most of the period for issue, the fill bus and the run to the foot.
``test_mode`` is part of the common scan interface and nothing inside the partition reads it. In mode ``shift``
(``constraints/bvh_bank_shift.sdc``) every data port has 4,000 ps on each side of the 10 ns period, with ``scan_en``
and ``test_mode`` held at 1.

Margin inside the partition
---------------------------

The worst slack of each group in the sign-off run of bank-24, mode ``func``, in ps. These paths run between the
pins and the registers beside them and do not pass through the SRAM.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Command
     - 7.7
     - 27.7
     - 75.3
     - 7.3
   * - Fill
     - 3.2
     - 22.6
     - 74.2
     - 4.7
   * - Response
     - 3.4
     - 78.1
     - 59.6
     - 35.0
   * - Reset
     - 181.2
     - 56.8
     - 272.5
     - 16.9
   * - Scan enable
     - 23.0
     - 15.3
     - 198.1
     - 12.2
   * - Scan in
     - 289.5
     - 12.3
     - 357.8
     - 9.0
   * - Scan out
     - 299.7
     - 60.4
     - 365.2
     - 29.4

The fill, command and response groups take the partition's worst setup (+3.2 ps) and worst hold (+4.7 ps at FF,
``fill_word[2]``), so the budgets cannot grow without a change inside the partition.

Checks at the top
-----------------

Three runs of the top hold the spine's side to the budgets. All of them rest on the partition's views or its
extraction and on the SRAM's typical-only view, so every figure in this section is an estimate.

The placement reports of run top-61 (``reports/3_place_budgets.rpt``, ideal clocks) give the latest arrival at each
input group and the spine's share after each output group, worst copy first. The release run does not write these
reports, so they are not measured again:

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ps)
     - Worst copy
     - Placed figure (ps)
     - Left (ps)
   * - Command
     - 750
     - ``u_bank1`` (``cmd_octant[1]``)
     - arrival 247.7
     - 502.3
   * - Fill
     - 750
     - ``u_bank2`` (``fill_data[11]``)
     - arrival 441.5
     - 308.5
   * - Response
     - 750
     - ``u_bank1`` (``rsp_node[647]`` to ``u_rsp_port1``)
     - spine's share 482.2
     - 267.8

The south copies' fill pins are farthest from the fill register in the head, and the north copies' responses run
about 200 um down the spine to the foot, which is why those copies set the figures.

The sign-off of run top-90 (equal to top-88) times the routed and extracted top with each copy as its Liberty view
(``build/bvh_bank/views``). Its worst slack at the partition pins, over all four copies, is the margin left on each
budget, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Command
     - 479.4
     - 111.1
     - 682.7
     - 47.5
   * - Fill
     - 378.3
     - 115.9
     - 602.8
     - 47.2
   * - Response
     - 333.6
     - 152.9
     - 575.4
     - 77.6
   * - Reset
     - 304.3
     - 165.1
     - 513.5
     - 77.9
   * - Scan in
     - 199.2
     - 79.6
     - 348.9
     - 45.9
   * - Scan out
     - 177.3
     - 157.6
     - 339.2
     - 90.2

The reset's setup margin comes from ``bank_reset[0]`` to ``u_bank3`` (top-80: 183.0 ps, top-74: 150.0 ps, top-61:
242.8 ps). At the top ``scan_en`` and ``test_mode`` are held low in ``func`` and switch only in ``shift``, at the
shift rate. There the top times them from its pins through the spine, to the partitions' pins against their views in
sign-off (run top-95) and to every scan flop and clock gate inside them in flat timing (run flat-21). The partition's
own 400 ps budget for ``scan_en`` in ``func`` is for a scan enable that switches at the core period, which the top
never drives, so the top does not check it.

Flat timing of the release run (run flat-11) links both levels as netlists with their extracted parasitics and
reports the worst path across the boundary in each direction:

.. list-table::
   :header-rows: 1

   * - Direction
     - Groups
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Spine to partition
     - command, fill, reset
     - 125.3 (reset)
     - 96.6 (fill)
     - 437.0 (reset)
     - 36.4 (fill)
   * - Partition to spine
     - response
     - 176.1
     - 114.8
     - 437.9
     - 50.5
   * - Top ports to partition
     - scan in
     - 148.0
     - 73.3
     - 314.7
     - 43.1
   * - Partition to top ports
     - scan out
     - 200.3
     - 143.9
     - 355.0
     - 82.4

Every crossing holds at both corners in both runs, and flat-12 shows the same for each copy on its own.

Clock
-----

The partition's clock is budgeted by its insertion and by the spread of the taps that drive it. The insertion is
measured on the routed partition with its extraction and an ideal edge at the pin
(``build/grunion_bvh/bank_insertion_*.txt``, bank-29, equal to bank-24), and the taps on the extracted top (tap
report of top-74):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit
   * - Partition insertion, min / mean / max
     - 205.1 / 242.5 / 266.0
     - 125.9 / 146.2 / 160.8
     -
   * - Tap arrival at the four clock pins
     - 186.4 to 196.7
     - 124.0 to 132.3
     -
   * - Tap spread
     - 10.3
     - 8.3
     - 15
   * - Mean partition register less mean spine register (flat-11)
     - 15.6
     - 9.7
     -
   * - Largest skew across the boundary (flat-11)
     - 94.2
     - 64.4
     - 100

In its own run (bank-24) the partition's clock slew is 57.3 ps at TT against 60 ps, and every register on a port
path lies within 34.2 ps of the mean arrival.

Constraint files
----------------

``constraints/bvh_bank.sdc`` applies exactly the budgets above, and ``[[timing.port]]`` in
``signoff/bvh_bank.toml`` holds the same figures as the specification's limits for the partition. The SDC for the
timing views (``constraints/bvh_bank_views.sdc``) holds only the clock, 943 ps and propagated. It sets no budget,
driver, uncertainty or derate, because the top's own SDC supplies those at the partition pins and a driving cell
there would be counted into every arc of the views.
