Slice port budgets
==================

Every ``eru_slice`` output comes from a register and every input goes to a
register, so each boundary path is a wire path split between the top and the
slice. The slice's SDC (constraints/eru_slice.func.sdc) gives the top's part as
the port delay, counted from the mean clock arrival at the slice's registers
(``at_mean_arrival clk``). The top's registers at the far end of these paths
sit near the same mean arrival, within the skew allowance below.

The command inputs (``cmd_valid``, ``cmd_data``) arrive at 75% of the 690 ps
cycle and the return outputs (``ret_valid``, ``ret_tag``, ``ret_status``,
``ret_data``) are due at 25%, so the top's part of those paths is 518 ps and the
slice's is 172 ps. Every other input arrives at 60% and every other output is
due at 40%, which gives the top 414 ps and the slice 276 ps. The shift mode
uses the 60% split on every port, of its 10 ns cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Slice part
   * - ``cmd_valid``, ``cmd_data``
     - 517.5 ps (75%)
     - 
     - 172.5 ps
   * - ``ret_valid``, ``ret_tag``, ``ret_status``, ``ret_data``
     - 
     - 517.5 ps (75%)
     - 172.5 ps
   * - every other port
     - 414 ps (60%)
     - 414 ps (60%)
     - 276 ps

Every minimum delay is 0, and the top drives each input from a
``BUFx2_ASAP7_75t_L`` and loads each output with 10 fF.

Figures used
------------

The estimates are at SS (0.63 V, 100 C) and come from the bus plan of the
design specification.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - Repeated wire on M6 or M7
     - 40 ps per 100 um
   * - Repeated wire on M4
     - 50 ps per 100 um
   * - Register clock to output, driving the first repeater
     - 75 ps
   * - Register setup
     - 20 ps
   * - Skew between a top register and the slice's mean arrival
     - 30 ps
   * - Stop lane tap (destination compare, select fan-out, AND-OR of four lanes)
     - 60 ps
   * - Stop insert gate on a return lane
     - 25 ps
   * - Port buffer
     - 20 ps

Distances assume the plan's slice of about 100 x 128 um with 10 um channels:
the hub lane register of the horizontal arm is about 470 um from the stop of
h3, and the corner station is four slice pitches (552 um) from the stop of v3.
In the horizontal arm the stop is about 10 um from the slice's east pins; in
the vertical arm it sits at the east end of the channel below the slice, about
70 um from them up the outer channel.

Top part of each boundary path
------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end in the top
     - Worst path
     - Top part
     - Budget
   * - ``cmd_valid``, ``cmd_data`` (in)
     - the stop's command station (h0 to h3, v0, v1), or the corner station
       through the stop's lane tap (v2, v3)
     - h3: 75 + 10 um (5) + skew 30 = 110;
       v3: 75 + 552 um M7 (221) + tap 60 + 70 um M4 (35) + skew 30 = 421
     - 421 ps
     - 518 ps
   * - ``rst_n``, ``ret_credit`` (in)
     - stop's reset stage and return buffer
     - 75 + 70 um M4 (35) + skew 30
     - 140 ps
     - 414 ps
   * - ``nrsp_valid``, ``nrsp_data``, ``nreq_credit`` (in)
     - top port, with 240 ps outside the top
     - 240 + port buffer 20 + 150 um M4 along the vertical arm's channel (75)
       + skew 30
     - 365 ps
     - 414 ps
   * - ``ret_valid``, ``ret_tag``, ``ret_status``, ``ret_data`` (out)
     - hub return register through up to four insert gates (h0 to h3),
       corner station through up to two (v0, v1), the return station in the
       stop of v2 through up to two (v2, v3)
     - h3: 10 um (5) + inserts 100 + 470 um M4 (235) + setup 20 + skew 30 = 390;
       v1: 70 um M4 (35) + inserts 50 + 276 um M7 (110) + setup 20 + skew 30 = 245;
       v3: 70 um M4 (35) + inserts 50 + 138 um M7 (55) + setup 20 + skew 30 = 190
     - 390 ps
     - 518 ps
   * - ``cmd_credit``, ``err_event`` (out)
     - hub credit counter and error bits (h0 to h3), corner station (v0 to v3)
     - h3: 5 + 235 + setup 20 + skew 30 = 290; v3: 35 + 221 + 20 + 30 = 306
     - 306 ps
     - 414 ps
   * - ``nreq_valid``, ``nreq_op``, ``nreq_data``, ``nrsp_credit`` (out)
     - top port, with 240 ps outside the top
     - 150 um M4 (75) + port buffer 20 + 240 + skew 30
     - 365 ps
     - 414 ps
   * - ``scan_in``, ``scan_out``
     - the next slice of the arm's chain, or the top's scan ports
     - shift mode only
     - -
     - 6,000 ps

Slice part
----------

Inside the slice an input needs its port buffer, up to 20 um of wire, the
register's setup and the 20 ps uncertainty, about 70 ps in all. An output needs
the register's clock to output, the port buffer, the wire and the uncertainty,
about 125 ps. Both fit the 276 ps share with room to spare, because the
floorplan puts the port registers beside their pins.

Margins
-------

The command inputs and the return outputs carry the top's longest paths: the
commands of v2 and v3 cross the vertical arm in one cycle through the stop's
lane tap, and the returns of the horizontal arm cross it through four insert
gates. The stations in the stops shortened the others (design specification,
Top: hub, lanes, stops and corner station). The command inputs also depend
on the slice's size, because the vertical arm's trunk crosses slice heights.
At the plan's slice of 128 um the worst top parts are 421 and 390 ps. At the
size of the first synthesis (a core of 98.9 x 117.2 um, a die of 100 x
158.3 um) the corner is 673 um from v3's stop, and the command inputs grow to
about 470 ps. The horizontal arm does not change with the slice's height, so
the return outputs stay at 390 ps.

At 60% the command inputs would have no margin, and before the return station
neither would the return outputs (455 ps on v3), so both get 75% of the
cycle. The slice then keeps 172 ps for them, more than twice the 70 ps that an
input and well over the 125 ps that an output needs, and the top has 48 ps of
margin on the command inputs at the first synthesis's size (97 ps at the
plan's) and 128 ps on the return outputs.

The 172 ps are not all the slice's to spend on the command inputs, because
their delays count from the mean clock arrival and the 5% derates act on the
whole tree. Both the reference register's late arrival and the capture
register's early one lie about 8% of the latency from the mean, which is some
35 ps at SS (latency 214 ps) and 21 ps at FF (131 ps). A port with a minimum
delay of 0 also needs hold at FF. One register after the clock tree
(``in_entry[61]``, placement estimates), with its clock near the mean:

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - ps
     - Hold at FF
     - ps
   * - cycle less top share
     - 172.5
     - earliest input change
     - 0
   * - uncertainty
     - -20.0
     - uncertainty
     - -8.0
   * - reference late, capture early
     - -26.5
     - reference early, capture late
     - -26.7
   * - setup (``SDFHx1`` RVT)
     - -28.1
     - hold
     - -6.6
   * - port buffer and wire
     - -34.3
     - port buffer and wire
     - +15.3
   * - left for hold buffers
     - 63.6
     - hold buffers needed
     - 26.0

A hold buffer costs about twice its FF delay at SS (62.7 ps for 29.2 ps
here), so the 26 ps of hold take about 56 ps of the 63.6, and such a register
keeps about 8 ps between its two checks. Registers nearer the port have less
wire and keep less, and some keep nothing. The flow
therefore places these registers' clock taps and their hold buffers by
measurement at both corners (see the flow document), and sizes each register
and the buffers in front of it so that its two margins come out even. On the
last layout sign-off read +3.5 ps of setup at SS and +0.2 ps of hold at FF on
the worst of them. One buffer step (about 7 ps at FF for 14 ps at SS) is
coarser than that, so the register's own size and threshold give the last ps.
A larger slice share on these ports would widen the window one
for one, but the top's own part leaves it only 48 ps of margin at the first
synthesis's size.

The other ports keep the 60% split. Their worst top part is 365 ps (the links)
against 414 ps, a margin of 49 ps, and the credit and error outputs reach
354 ps at the first synthesis's size.

Slack in flat timing
--------------------

.. include:: budgets_slack.rst
