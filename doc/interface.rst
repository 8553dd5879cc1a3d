Interface specification
=======================

This document fixes what Hawkesbury-ERU shows at its ports and registers.
It is written so that a testbench can be built from it alone. The
architecture behind it is in the design specification (doc/specification.rst).

Four core clusters write 128-bit commands into the unit. Each command names
one of 4,096 E-registers. A register holds 64 data bits, a full bit and an
error bit. Remote operations empty their register and go out as single-word
requests on the network links. The responses fill the registers, and a LOAD
returns a register's value on the core's return port once it is full.

The unit is built from `SLICES` identical slices (8 in this design) and a top
level that holds the crossbars, the AHB-Lite register block and the reset and
clock-crossing logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``clk``
     - clock
     - Core clock, 690 ps. Everything but the AHB-Lite block, including the
       network links, runs on it.
   * - ``rst_n``
     - reset, low
     - Core reset. Asserted asynchronously, released synchronously inside
       the unit.
   * - ``hclk``
     - clock
     - Fabric clock, 1,667 ps or slower, asynchronous to ``clk``. It may
       stop between transfers, but the table copy after a reset waits for
       it, and the command ports stay closed until the copy is done.
   * - ``hresetn``
     - reset, low
     - Fabric reset. Released synchronously to ``hclk`` by the bus, as
       AHB-Lite requires, and used directly.
   * - ``link_rst_n``
     - output
     - The unit's synchronized core reset, for the router's link interfaces.

Top-level ports
---------------

``eru_top`` has these ports. Per-slice link ports are packed vectors; slice
``s`` uses bit ``s`` of a one-bit port and bits ``[W*s +: W]`` of a port of
width ``W`` per slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cmdN_valid``, ``cmdN_data``
     - in
     - 1, 128
     - clk
     - Command from core cluster N (N = 0 to 3)
   * - ``cmdN_ready``
     - out
     - 1
     - clk
     - A command is taken in a cycle where valid and ready are both high.
       Valid and data may change in any cycle.
   * - ``retN_valid``, ``retN_data``
     - out
     - 1, 72
     - clk
     - LOAD return to cluster N; the core always accepts
   * - ``nreq_valid``, ``nreq_op``, ``nreq_data``
     - out
     - 1, 3, 192 per slice
     - clk
     - Request link to the router
   * - ``nreq_credit``
     - in
     - 1 per slice
     - clk
     - One pulse for each request buffer freed in the router
   * - ``nrsp_valid``, ``nrsp_data``
     - in
     - 1, 96 per slice
     - clk
     - Response link from the router
   * - ``nrsp_credit``
     - out
     - 1 per slice
     - clk
     - One pulse for each response buffer freed in the slice
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``link_rst_n``
     - out
     - 1
     - clk
     - Core reset for the router's link interfaces
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52, 52
     -
     - Scan chains, stitched in layout; ``scan_out`` is defined only in shift mode (``scan_en`` high) and is not read in functional operation. ``scan_in[23:0]`` and ``scan_*[51:48]`` are on the west edge of the horizontal arm, ``scan_out[47:0]`` and ``scan_in[47:24]`` on the east edge beside the last slice of the horizontal arm and the first and last slices of the vertical arm

Command word
------------

A command is one 128-bit word. Fields that an opcode does not use are
ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:124]
     - ``opcode``
     - Operation, see the opcode table
   * - [123:121]
     - ``desc``
     - Descriptor number ``d`` (0 to 7)
   * - [120:109]
     - ``ereg``
     - E-register index ``e[11:0]``
   * - [108:103]
     - ``tag``
     - LOAD tag, returned with the data
   * - [102:96]
     - reserved
     - Ignored
   * - [95:64]
     - ``stride``
     - Signed stride of a vector command, in index units
   * - [63:0]
     - ``operand``
     - Index for remote operations, data for STORE

A DESC uses ``operand`` as the mask and bits [103:64] as the 40-bit base.

.. list-table::
   :header-rows: 1

   * - Code
     - Opcode
     - Action
   * - 0
     - LOAD
     - Return register ``ereg`` on the port's return port. If it is empty,
       wait in the slice's waiting-reader table until it is filled.
   * - 1
     - STORE
     - Write ``operand`` into ``ereg``, mark it full, clear its error bit.
   * - 2
     - GET
     - Mark ``ereg`` empty and send a READ of ``centrifuge(operand)``. The
       response data fills ``ereg``.
   * - 3
     - PUT
     - Mark ``ereg`` empty and send a WRITE of its value to
       ``centrifuge(operand)``. The acknowledgement marks it full again with
       its data unchanged.
   * - 4
     - VGET
     - GET on registers ``ereg + k`` for k = 0 to 7, element k at index
       ``operand + k * stride``. ``ereg[2:0]`` must be 0.
   * - 5
     - VPUT
     - PUT on registers ``ereg + k``, as VGET.
   * - 6
     - FADD
     - Mark ``ereg`` empty and send a FADD of its value to
       ``centrifuge(operand)``. The old memory word fills ``ereg``.
   * - 7
     - SWAP
     - Mark ``ereg`` empty and send a SWAP of its value. The old memory word
       fills ``ereg``.
   * - 8
     - CAS
     - Mark ``ereg`` empty and send a CAS with compare value ``ereg`` and new
       value ``ereg ^ 1``. The old memory word fills ``ereg``.
   * - 9
     - DESC
     - Write descriptor ``desc`` (mask ``operand``, base bits [103:64]) in
       every slice.
   * - 10 to 15
     - none
     - Bad command. Nothing changes except the bad-command error bit.

The index arithmetic of a vector element is modulo 2^64, with ``stride``
sign-extended.

E-registers
-----------

The 4,096 E-registers are interleaved over the slices by blocks of eight
registers. Register ``e`` lives in slice ``e[5:3]`` at local index
``{e[11:6], e[2:0]}``. A vector command and a CAS pair stay inside one slice,
and successive blocks go to successive slices. A command other than a DESC
whose slice field ``e[5:3]`` is ``SLICES`` or more is rejected by the hub,
see Errors.

Every register is full, with data 0 and the error bit clear, after a core
reset.

A command other than LOAD and DESC that finds one of its registers empty
waits, in order, until all of them are full. For a vector command these are
the eight registers ``ereg`` to ``ereg + 7``; for a CAS, ``ereg`` and
``ereg ^ 1``. A waiting command holds up every later command of its slice.
A LOAD that finds its register empty does not hold up later commands. It
enters the slice's 16-entry waiting-reader table, and while that table is
full, a LOAD that must wait holds up the slice like any other command.

A remote operation (GET, PUT, FADD, SWAP, CAS and each element of VGET and
VPUT) empties its register when it is taken and leaves it empty until its
response arrives. A register therefore has at most one operation
outstanding, and the response always belongs to the operation that emptied
it.

Fill
   The response of a GET, FADD, SWAP or CAS writes the response data into
   the register, marks it full and clears its error bit. A PUT's
   acknowledgement marks the register full, clears its error bit and leaves
   its data unchanged.
   A response with a non-zero status marks the register full and sets its
   error bit, with the data left unchanged.

Fault
   An operation whose address faults (see Centrifuge and translation) sends
   no request. It marks its register full with the error bit set and the
   data unchanged.

A LOAD returns status 0 and the register's data when the error bit is
clear, and status 1 with data 0 when it is set. STORE clears the error bit.

Centrifuge and translation
--------------------------

Each slice holds a copy of the eight descriptors, each a 64-bit ``mask`` and
a 40-bit ``base``. All descriptors are zero after a core reset. A DESC whose
mask has more than 16 ones is a bad command and changes nothing.

For an index ``x`` and descriptor ``d``:

1. ``vnode`` collects the bits of ``x`` where ``mask`` is 1, the lowest
   such bit becoming ``vnode[0]``. It has at most 16 bits; the rest are 0.
2. ``offset`` collects the bits of ``x`` where ``mask`` is 0 in the same way.
3. ``address = offset + base``. If ``address`` is 2^40 or more, the
   operation takes an address-range fault.
4. The translation entry ``t = table[vnode[15:11]]``. If ``t.valid`` is 0
   or ``vnode[10:0] > t.limit``, the operation takes a translation fault.
5. Otherwise the request goes to node ``t.node_base + vnode[10:0]``
   (modulo 2^16) at offset ``address[39:0]``.

When both faults apply, only the address-range fault is reported.

Example: ``mask = 0x0000_0000_0000_0F00`` and ``x = 0x0000_0000_0001_2345``
give ``vnode = 0x3`` and ``offset = 0x1245`` (bits 0 to 7 stay, bits 12 and
up move down by four).

Request link
------------

A slice sends at most one request a cycle, and only while it holds a credit.
Its credit count is zero after a core reset; the router gives one credit for
each request buffer it holds, and one more each time it frees a buffer. The
count stops at 255, and a credit that would carry it past 255 is dropped, so
a slice uses at most 255 of the router's request buffers and a router may
hold any number. A slice sends its requests in the order in which it takes
their commands.

.. list-table::
   :header-rows: 1

   * - ``nreq_data`` bits
     - Field
   * - [191:176]
     - node
   * - [175:136]
     - offset
   * - [135:72]
     - operand0
   * - [71:8]
     - operand1
   * - [7:0]
     - tag ``{epoch, entry[6:0]}``

.. list-table::
   :header-rows: 1

   * - ``nreq_op``
     - Operation
     - operand0
     - operand1
     - Home memory action
   * - 0
     - READ
     - 0
     - 0
     - returns the word
   * - 1
     - WRITE
     - register value
     - 0
     - writes operand0, returns 0
   * - 2
     - FADD
     - register value
     - 0
     - writes word + operand0, returns the old word
   * - 3
     - SWAP
     - register value
     - 0
     - writes operand0, returns the old word
   * - 4
     - CAS
     - register ``ereg``
     - register ``ereg ^ 1``
     - writes operand1 if the word equals operand0, returns the old word

The tag is opaque to the router and comes back in the response.

Response link
-------------

The router sends at most one response a cycle, and only while it holds a
credit. The slice has an 8-entry response buffer and gives 8 credits after a
core reset, as ``nrsp_credit`` pulses, and one more each time it frees an
entry. It gives none while the core domain is in reset.

.. list-table::
   :header-rows: 1

   * - ``nrsp_data`` bits
     - Field
   * - [95:32]
     - data
   * - [31:24]
     - tag
   * - [23:16]
     - status (0 is success)
   * - [15:0]
     - source node

A response whose tag names a free entry of the slice's outstanding table,
or whose epoch differs from the entry's, is dropped and sets the
response-error bit, except during the drain window after a core reset
(see Resets), when it is dropped silently.

Return port
-----------

``retN_data`` is ``{status[1:0], tag[5:0], data[63:0]}``. Status 0 is a good
LOAD, 1 a LOAD of a register with its error bit set (data 0), and 2 a LOAD
rejected by the hub (data 0). Only LOADs return, each exactly once, on the
return port of the port that issued it.

Latency
-------

Without contention, a LOAD of a full register returns at most 10 cycles
after it is taken: ``retN_valid`` is high in cycle ``t + L`` with ``L <= 10``
when the command was taken in cycle ``t``. A response that fills a register
with a waiting LOAD returns that LOAD within 7 cycles: ``retN_valid`` is high
in cycle ``t + L`` with ``L <= 7`` when ``nrsp_valid`` carries the response
in cycle ``t``.

AHB-Lite registers
------------------

The block is an AHB-Lite slave on ``hclk``. Only word transfers (``HSIZE``
2) to the addresses below are accepted. Any other transfer gets an ERROR
response (two cycles, as AHB-Lite requires). NONSEQ and SEQ transfers are
treated alike, so ``HTRANS[1]`` alone marks a transfer and ``HTRANS[0]`` is
not read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 + 4 i (i = 0 to 31)
     - ``TABLE[i]``
     - R/W
     - Translation entry i: bit 27 ``valid``, bits [26:11] ``node_base``,
       bits [10:0] ``limit``; bits [31:28] read 0
   * - 0x080
     - ``ERR_STATUS``
     - R/W1C
     - Sticky fault bits, bit ``4 s + c`` for slice ``s`` and class ``c``
   * - 0x084
     - ``STATUS``
     - R
     - Bit 0 the epoch, bit 1 high while the command ports are not ready
       because of a reset, a drain or a table copy; bits [31:2] read 0
   * - 0x088
     - ``CONFIG``
     - R
     - Bits [3:0] ``SLICES``; bits [31:4] read 0

The fault classes ``c`` are 0 translation, 1 address range, 2 bad command
and 3 response error.

Writes to ``STATUS`` and ``CONFIG`` get an ERROR response and change
nothing. The block decodes all 32 address bits.

A table write takes effect in every slice before the transfer completes
(``HREADYOUT`` high): a command taken after that cycle uses the new entry,
and one taken before may use either. A table read returns the master copy
held in the fabric domain.

``ERR_STATUS`` and ``STATUS`` bit 1 are read through synchronizers, so a read
returns them as they stood up to 3 ``hclk`` cycles before its address phase
ends. Bit 1 can lag the ports themselves by one ``clk`` cycle more. A read
just after the ports open can therefore still show bit 1 set, and a read just
after a core reset can still show the ``ERR_STATUS`` bits from before it.
Without contention, a fault shows in every read of ``ERR_STATUS`` whose
address phase ends later than the time below after its cause:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Time
   * - bad command rejected by the hub
     - command taken
     - 2 ``clk`` and 4 ``hclk`` cycles
   * - other bad command
     - command taken
     - 9 ``clk`` (a DESC 12) and 4 ``hclk`` cycles
   * - translation or address range
     - command taken
     - 14 ``clk`` and 4 ``hclk`` cycles
   * - response error
     - response on ``nrsp_valid``
     - 4 ``clk`` and 4 ``hclk`` cycles

A write of ones to ``ERR_STATUS`` clears those bits and completes once they
are cleared, and a read after it completes shows them clear.

All table entries are invalid (zero) after a fabric reset. The master table is
cleared on an ``hclk`` edge while ``hresetn`` is low, so ``hclk`` must run for at
least one cycle of the reset, as AHB-Lite systems do.

Errors
------

A fault never stops the unit. Each fault sets one bit of ``ERR_STATUS``:

- translation and address-range faults in the slice of the operation,
- a bad command (opcode 10 to 15, a vector command with ``ereg[2:0]``
  not 0, or a DESC with more than 16 mask bits) in the slice that holds
  ``ereg``; for a DESC, in every slice,
- a command other than a DESC whose slice field is ``SLICES`` or more, as
  a bad command in the bit of that slice number; the hub drops it and, for
  a LOAD, returns status 2,
- an opcode 15 from a port, as a bad command in the slice that holds
  ``ereg``; the hub drops it,
- a response error in the slice that dropped the response.

A response with a non-zero status is not a fault of the unit: it sets the
register's error bit only.

Resets
------

Core reset (``rst_n`` alone)
   Every operation in flight is lost. ``cmdN_ready`` and ``retN_valid``
   fall at once and stay low, and ``link_rst_n`` falls at once. The slices
   take their reset synchronously, so ``nreq_valid`` and ``nrsp_credit`` may
   stay high for up to two cycles after ``rst_n`` falls; the router's link
   interfaces are then already in reset and ignore them.
   ``rst_n`` must stay low for at least four ``hclk`` cycles.
   Registers, descriptors, the waiting-reader and outstanding tables and
   ``ERR_STATUS`` are cleared. The fabric domain toggles the epoch. An
   AHB-Lite table write or ``ERR_STATUS`` write that is pending when the
   core reset comes, or arrives before the table copy that follows it is
   done, ends with ERROR and changes nothing.
   After ``rst_n`` rises, every slice and ``link_rst_n`` leave reset in the
   same cycle. The hub then copies the whole table, with the epoch, into every
   slice and keeps the command ports not ready for a drain window of 1,024
   cycles, in which the slices accept responses to the lost operations and
   drop them silently. The system must answer every request within
   1,024 cycles for this to hold.

Fabric reset (``hresetn`` alone)
   The table is cleared, the epoch is 0 and a pending AHB-Lite transfer is
   abandoned. ``ERR_STATUS`` keeps its bits, since it lives in the core
   domain, and the first reads after the reset return them as the core
   domain holds them, with ``STATUS`` bit 1 set while the ports are closed.
   The command ports close at a ``clk`` edge within four ``clk`` cycles of
   ``hresetn`` falling, since ``cmdN_ready`` falls at the third rising edge
   after it (the fourth if ``hresetn`` falls just at an edge), and they stay
   closed while ``hresetn`` is low. Operations in flight complete normally.
   When ``hresetn`` rises, the AHB-Lite block takes a transfer in the first
   ``hclk`` cycle, and the hub copies the cleared table into every slice
   before the ports are ready again.

Both resets together do both. The epoch is then 0 or 1, and the drain
window makes either safe.

Ordering
--------

Commands of one port to one slice take effect in the order they were
taken. The outcomes where requests meet on one register or resource are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LOAD r after GET r, same port
     - The LOAD returns the GET's data, whenever the response arrives.
   * - Fill of r and a LOAD of r in the slice pipeline in the same cycle
     - The LOAD sees the fill and returns its data.
   * - STORE r after GET r, same port
     - The STORE waits for the fill and then overwrites it.
   * - LOAD r after PUT r, same port
     - The LOAD waits for the acknowledgement and returns the value r had
       before the PUT.
   * - Two LOADs of an empty r from one port
     - Both return the fill's data, one per cycle on that port.
   * - LOADs of one empty r from several ports
     - Each returns the fill's data; the ports may be served in one cycle.
   * - Commands of two ports to one register
     - The order is free. Each command sees a state that some interleaving
       of the two ports' commands gives.
   * - DESC against later commands of the same port
     - They use the new descriptor in every slice.
   * - DESC against commands of other ports
     - The order is free.
   * - Table write against commands
     - A command taken after the write completes uses the new entry; an
       earlier one may use either.
   * - Fabric reset against commands taken before the ports close
     - A command taken before the ports close and translated after the
       cleared table has been copied may use either table.
   * - A fill and a STORE to another register of the same bank
     - The fill goes first; the STORE takes effect a cycle later.
