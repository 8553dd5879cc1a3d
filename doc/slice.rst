Slice microarchitecture
=======================

``eru_slice`` holds 512 E-registers and everything that acts on them. It takes
commands from its stop, runs them in order through one command pipeline,
sends remote operations on its request link and fills the registers from its
response link. The interface specification (doc/interface.rst) gives the
behaviour, and the design specification (doc/specification.rst) gives the
slice boundary and budgets. This document gives the cycle-level design.

The slice is built around three paths that meet at the E-register state:

- the command path, from the command input register through the command
  FIFO to the dispatch stage (D) and the load stage (X),
- the remote path, from D through the issue queue, the vector generator (V),
  the centrifuge stages (C1, C2) and the issue stage (C3) to the request
  queue and the request link,
- the response path, from the link input register and the response buffer
  through the lookup stage (N) to the fill stage (F).

Returns from X and F meet in the return queue, which drives the return
output register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 128
     - Command, DESC or table copy
   * - ``cmd_credit``
     - out
     - 1
     - One pulse for each command FIFO entry freed
   * - ``ret_valid``, ``ret_tag``, ``ret_status``, ``ret_data``
     - out
     - 4, 24, 2, 64
     - Return: port mask, a tag for each port, shared status and data
   * - ``ret_credit``
     - in
     - 1
     - One pulse for each return buffer entry freed in the stop
   * - ``err_event``
     - out
     - 4
     - One-cycle pulse per fault class
   * - ``nreq_valid``, ``nreq_op``, ``nreq_data``
     - out
     - 1, 3, 192
     - Request link
   * - ``nreq_credit``
     - in
     - 1
     - Request link credit
   * - ``nrsp_valid``, ``nrsp_data``
     - in
     - 1, 96
     - Response link
   * - ``nrsp_credit``
     - out
     - 1
     - Response buffer credit
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 24, 24
     - Scan; ``scan_out`` is tied low until the chains are inserted

Every input goes straight into a register and every output comes straight
from one. This holds for ``rst_n`` too, which feeds about 3,000 control
registers and so gets a whole cycle for its tree inside the slice. The slice
therefore enters and leaves reset one clock edge later than a register that
takes ``rst_n`` directly. The inputs sampled at that edge left the hub and the
router while they were still in reset, so nothing is lost, and the slice's
outputs start a cycle later.

The command word to the slice carries the issuing port in bits [97:96], which
are reserved at the unit's command ports, so the hub fills them in.

Storage
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Size
     - Reset
   * - Command FIFO
     - 8 entries
     - empty
   * - E-register data
     - four ``fakeregfile_128x64`` macros
     - cleared to 0 after reset, see Reset
   * - Full and error bits
     - 512 each, flops
     - full set, error clear
   * - Waiting-reader table
     - 16 entries of register, port and tag
     - empty
   * - Descriptors
     - 8 of mask (64) and base (40)
     - zero
   * - Issue queue
     - 2 operations
     - empty
   * - Translation table and epoch
     - 32 entries of 28 bits, 1 bit
     - zero
   * - Outstanding table
     - 128 entries of register, kind and epoch
     - all free
   * - Request queue
     - 8 requests
     - empty
   * - Fault queue
     - 8 registers
     - empty
   * - Response buffer
     - 8 responses
     - empty
   * - Return queue
     - 4 returns
     - empty

Register ``e`` of the unit is local register ``r = {e[11:6], e[2:0]}`` of its
slice. The slice never looks at ``e[5:3]``. Register ``r`` lives in bank
``r[1:0]`` at row ``r[8:2]``, so the eight registers of a vector block sit in
two rows of every bank. Each macro has one read port and one write port on
``clk``. A read returns the row as it was before a write in the same cycle.

E-register pipeline
-------------------

A cycle is named by the stage registers that hold its inputs. "At the end of
cycle t" means the clock edge that closes it, and flops read in cycle t show
every update made at the end of cycle t-1. A fill event is the first cycle
that a fill spends in F.

Command input and FIFO
~~~~~~~~~~~~~~~~~~~~~~

The command input register takes ``cmd_valid`` and ``cmd_data`` every cycle.
A table copy (opcode 15) is applied from it at the end of that cycle: it
writes translation entry [36:32] and the epoch, and goes no further. Any
other command goes straight into D when the FIFO is empty and D is taking a
command, and into the FIFO otherwise. D takes the FIFO head when the FIFO is
not empty. ``cmd_credit`` pulses once for each command that enters D, so the
hub's 8 credits cover the input register and the FIFO.

Dispatch stage (D)
~~~~~~~~~~~~~~~~~~

D holds one command and either completes it at the end of the cycle or
holds it, which holds up every later command. It reads the full and error
bits of the registers that the command names. When F has a fill event for one
of them in the same cycle, D sees that register full with the fill's error
bit.

.. list-table::
   :header-rows: 1

   * - Command
     - D completes it when
     - Effect at the end of the cycle
   * - LOAD, register full
     - its bank's read port is free (see Macro ports) and the return queue
       holds at most one entry
     - reads the macro and moves to X as a hit
   * - LOAD, register empty
     - as for a full register, and the waiting-reader table has a free entry
       that X does not take in this cycle
     - moves to X as a miss
   * - STORE
     - the register is full, F writes no row of its bank, F has no
       acknowledgement read of it pending (counting the fill event's own
       cycle, in which that read can lose its bank to C2), and no CAS in the issue queue, V
       or C1 still has to read it as ``ereg ^ 1``
     - writes the macro, sets full, clears error
   * - GET, PUT, FADD, SWAP
     - the register is full and the issue queue has room
     - clears full, enters the issue queue
   * - CAS
     - registers ``r`` and ``r ^ 1`` are full and the issue queue has room
     - clears full of ``r`` alone, enters the issue queue
   * - VGET, VPUT
     - the eight registers ``r`` to ``r + 7`` are full and the issue queue
       has room
     - clears all eight full bits, enters the issue queue
   * - DESC
     - its mask is counted and the issue queue is empty
     - writes the descriptor
   * - bad command
     - always
     - pulses the bad-command event, nothing else

A bad command is opcode 10 to 15, a VGET or VPUT with ``r[2:0]`` not 0, or a
DESC whose mask has more than 16 ones. D counts the ones of a DESC's mask in
its first two cycles there, so a DESC spends at least three cycles in D.

When D and F change the same full or error bit at the end of one cycle, D's
change wins, because D's command is the later one. A LOAD whose register
meets a fill event in D with a data write (see Fill stage) is marked for the
bypass and takes the fill's data with it into X, because its macro read
returns the row as it was before the write.

A STORE writes the macro in D, so a LOAD behind it reads the new data from
the macro a cycle or more later, without a bypass.

D does not read the 512 state bits itself. A copy of the eight bits of its
command's block is kept in a register, loaded in the cycle before a command
enters D from the block of the FIFO head (or of the input register) and
brought up to date every cycle with the same changes that the state bits
take. An assertion checks the copy against the state bits.

Load stage (X)
~~~~~~~~~~~~~~

X holds the LOAD that D passed in the cycle before. The macro read data
arrives in this cycle.

- A hit builds a return: status 1 and data 0 when the error bit was set,
  otherwise status 0 and the bypass data or the macro data. It always finds
  room in the return queue (D made sure of that).
- A miss compares its register with a fill event in F in the same cycle. If
  they match, the LOAD joins the fill's release (see Fill stage). If not, it
  takes the lowest free waiting-reader entry at the end of the cycle.

A LOAD thus compares with every fill from its state read in D to its entry
in the table: D sees a fill event in its own cycle, X sees one in the next,
and any later fill finds the table entry.

Fill stage (F)
~~~~~~~~~~~~~~

F takes one fill at a time: a response from N, or a fault from the fault
queue, which goes first. A fill carries its register, its data, an error bit
(non-zero status, or a fault) and an acknowledgement bit (PUT or VPUT
element).

In the fill event, at the end of the cycle:

- full is set and error takes the fill's error bit;
- a data fill without error writes the macro;
- an acknowledgement without error reads the row of its register, whether or
  not readers wait (the data that its readers get);
- the candidates are the valid waiting-reader entries of the register, as
  they stand at the start of the cycle.

The candidates are found in the cycle that F takes the fill, by comparing its
register with the table and with a LOAD miss that X enters into the table in
that cycle. Entries that are not valid at the start of the event drop out.

In every cycle in F, the fill releases readers when its data is ready and
the return queue has room for it (at most three entries, or at most two when
X also returns a hit in the cycle). Its data is ready at once for a data fill
and for a fill with error, and in the cycle after the acknowledgement read
for an acknowledgement, which F then keeps. A release takes the
lowest-numbered candidate of each port, clears those entries and builds one
return with their ports in its mask, their tags, the fill's data, and status
0 (or 1 with data 0 for an error). The candidates left become the fill's
pending set. In later cycles only the pending set is released, so a LOAD
that enters the table after the fill event is not served by this fill even
when it names the same register.

A LOAD miss in X that matches the fill event is served in the same return
when the fill releases in that cycle and no candidate is on the LOAD's port.
Otherwise it takes its waiting-reader entry as usual, and the entry joins the
pending set.

The fill leaves F at the end of the cycle in which nothing is left pending.
A later fill enters F in the same cycle, so a fill without readers, or with
at most one per port, takes one cycle. Until then, later fills stay in the
fault queue and the response buffer.

Lookup stage (N)
~~~~~~~~~~~~~~~~

N looks at the oldest response: the head of the response buffer, or the link
input register when the buffer is empty. The response's entry in the
outstanding table gives the register, the kind and the epoch. It is looked up
from the link input register as the response arrives and kept with it in the
buffer, which is safe because only its own response frees an entry.

A response whose entry is free, or whose epoch bit differs from the entry's,
is dropped at once and pulses the response-error event, except in the drain
window after reset. A good response frees its entry and enters F when F is
empty or its fill leaves in the same cycle, and the fault queue is empty. A
response that cannot go on is written into the buffer. ``nrsp_credit`` pulses
once for each response that N drops or passes to F, and eight times after
reset.

Macro ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - First
     - Second
     - Third
   * - Write
     - fill event (F)
     - STORE (D)
     -
   * - Read
     - operand read (C2)
     - acknowledgement read (F)
     - LOAD (D)

The clear after reset (see Reset) has the write port to itself. The C2
operand read is never refused, so C2 can run without stalls. An
acknowledgement read that loses its bank tries again in the next cycle. A
LOAD that loses its bank stays in D. A STORE that loses its bank to a fill
stays in D one cycle. The read data of a bank is used only in the cycle after
the read, by the stage that made it.

Return queue
~~~~~~~~~~~~

The return output register sends, while the slice holds a return credit,
the queue head, else a hit from X, else a release from F. Whatever is not sent
enters the 4-entry queue, two in a cycle at most. The slice holds two credits
after reset, gives up one for each return sent, and gets one back for each
``ret_credit`` pulse. D passes a LOAD to X only while the queue holds at most
one entry, so that X always finds room, and F releases only while the queue
has room for X's hit and its own return. Returns leave in no particular order,
which the tags allow.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Registers after the input register
     - Budget
   * - LOAD of a full register
     - D, X, return output
     - 3
   * - Response to a waiting reader
     - F, return output
     - 2
   * - PUT acknowledgement to a waiting reader
     - F, F (read data), return output
     - 3 (budget 4)

These hold without contention, which here means an empty FIFO, response
buffer and return queue, a return credit, and no other user of the bank.

Remote path
-----------

Issue queue and vector generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D pushes each remote operation into the 2-entry issue queue. The vector
generator (V) takes the queue head together with a copy of its descriptor,
so a DESC behind the operation cannot change it. V launches one element a
cycle: a single operation once, and a VGET or VPUT eight times, on registers
``r`` to ``r + 7``, with the index stepped by the sign-extended stride. The
next operation enters V in the cycle that the last element leaves, and the
queue lets D take the next vector command while one streams, so a slice
takes one VGET every 8 cycles.

An element carries its request kind (READ, WRITE, FADD, SWAP or CAS), its
register, its index and its descriptor.

Launch
~~~~~~

Nothing after V stalls. V launches an element only when every element
already in C1, C2 or C3, and the new one, are sure to find room:

- the request queue count plus the fault queue count plus the elements in
  flight is at most 7, and
- the outstanding table's used count plus the elements in flight is at most
  127.

With three stages in flight the request queue keeps one request a cycle
flowing as long as the link returns credits.

Centrifuge
~~~~~~~~~~

In the launch cycle the descriptor mask is counted in two parts: for every
bit, the ones below it in its byte, and for every byte, the ones in the bytes
below. C1 adds the two parts to give ``below(p)``, the number of mask ones
under bit ``p``, and gathers the index ``x``:

- ``offset[i]`` is ``x[p]`` for the bit ``p = i + below(p)`` whose mask bit
  is 0, with ``below(p)`` between 0 and 16;
- ``vnode[j]`` is ``x[p]`` for the bit whose mask bit is 1 and whose
  ``below(p)`` is ``j``.

For example, with mask ``0xF00``, ``below(p)`` is 0 up to bit 8, climbs to 3
at bit 11 and is 4 from bit 12 on. Bits 8 to 11 of ``x`` become ``vnode[3:0]``
and bit 12 of ``x`` becomes ``offset[8]``.

Because a DESC with more than 16 ones is refused, every count fits in five
bits and a bit moves down by 16 places at most.

C2 checks the address range. The address ``offset + base`` faults when
``offset`` has a one above bit 39 or the sum carries out of 40 bits, which is
when ``offset[39:0]`` exceeds the complement of ``base``, so C2 needs no full
sum. In parallel it reads translation entry ``vnode[15:11]``, which faults
when it is not valid or ``vnode[10:0]`` is above its limit. C2 adds the low
20 bits of the address, and C3 adds the high 20 bits with that carry and
forms the node as ``node_base + vnode[10:0]``.

C2 also reads the operands from the macros: the register for WRITE, FADD and
SWAP, and the pair ``r``, ``r ^ 1`` for a CAS (the same row of two banks).
This read is never refused, so C3 finds the data at the macro outputs.

Issue
~~~~~

C3 either issues the element or faults it:

- An element without a fault takes the outstanding entry found free in the
  cycle before, records its register, its kind (acknowledgement or data) and
  the current epoch there, and enters the request queue with the tag
  ``{epoch, entry}``.
- A faulted element sends nothing. It pulses the range or the translation
  event (range first) and enters the 8-entry fault queue, from which F fills
  its register with the error bit set.

The request queue holds 8 requests and sends its head on the link while the
slice holds a link credit. The credit count is 0 after reset and grows by one
for each ``nreq_credit`` pulse up to 255. A pulse that would carry it past
255 is dropped, so the slice uses at most 255 of the router's buffers.

The outstanding table has 128 entries. It searches for the next free entry a
cycle ahead, finding the lowest and the second-lowest free entries so that the
entry taken in the same cycle can be skipped. An entry freed by N becomes
visible to the search a cycle later, which the launch count allows for.

Reset
-----

After reset every register is full with its error bit clear, the
descriptors, the translation table and the epoch are 0, and every queue and
table is empty. The four macros are not reset, so the slice writes zeros into
one row of all four banks a cycle for 128 cycles, and D holds its command
until that is done. No response can need F in that time, because the
outstanding table is empty.

``nrsp_credit`` pulses eight times after reset, one a cycle. The slice holds
two return credits and no link credits. For 1,024 cycles after reset (the
drain window) a response that N drops does not pulse the response-error
event.

Errors
------

``err_event`` pulses for one cycle for each fault, from its register:

.. list-table::
   :header-rows: 1

   * - Bit
     - Class
     - Raised by
   * - 0
     - translation
     - C3, an element whose translation faults and whose address does not
   * - 1
     - address range
     - C3
   * - 2
     - bad command
     - D
   * - 3
     - response error
     - N, outside the drain window

A response with a non-zero status is not a fault. It fills its register with
the error bit set. An acknowledgement with status 0 clears the error bit, as
every fill without error does.

Timing
------

The clock is 690 ps at the SS corner with 20 ps of setup uncertainty. The
paths that decide the cycle are these:

- D: the block copy and a fill event decide whether D completes, which then
  enables the D register, the FIFO pointers, the state bits and X.
- X: the macro read data (218 ps after the clock, typical figure) goes
  through the bank select and the bypass into the return output register.
- F: whether the fill leaves decides whether N passes the next response and
  frees its entry.
- V and C1: the mask counts, the gather and the 64-bit index step.
- C2 and C3: the range check, the translation read and the two halves of
  the address sum.

Late decisions drive only enables and valid bits. The data inputs of the
FIFO, the issue queue, the response buffer and the return queue are written
whenever their slot is free, and the macro write data follow the fill or the
clear before the STORE, so that a STORE's late completion drives only the
write enable.

.. list-table:: Synthesis at the SS corner, with the synthesis estimate of the layout
   :header-rows: 1

   * - Figure
     - LVT cells only, flat
     - Project synthesis script
   * - Cells
     - 39,739
     - 31,651
   * - Registers
     - 10,104
     - 10,104
   * - Worst register path at 690 ps
     - +2 ps
     - +0.3 ps
   * - Trial at 630 ps
     - -9 ps
     - not run

The project script keeps the hierarchy and every register, uses LVT, SLVT
and RVT cells and gates clocks (1,295 gates), which takes the place of most
enable multiplexers. The worst register paths are the C1 gather into
``vnode``, the mask counts in V and the index step. The trial at 630 ps
shows that the RTL has about 50 ps of room before its structure limits the
clock. The figures come before placement and rest on the typical-only
Liberty model of the register file, so the macro timing is an estimate.
Small changes of the RTL move the slack by some 10 ps either way. With the
project script the estimate also reports the return outputs late against
their port budget (``ret_valid`` by 93 ps, timed without wires), although
they come straight from registers.

Checks in the RTL
-----------------

The RTL carries assertions for the invariants the pipeline rests on:

- a fill never finds its register full (at most one operation per register);
- the block copy in D equals the state bits;
- a STORE never writes a bank that a fill writes, and the clear is alone;
- the FIFO, the issue, request, fault, response and return queues never
  overflow, and the return credit count never passes 2;
- a waiting reader is released only while it is in the table, a LOAD takes
  an entry only when one is free, and a fill leaves with nothing pending;
- the outstanding table allocates only free entries and frees only
  allocated ones.

Besides lint and synthesis, the slice has so far been run only in a
standalone simulation with directed cases (the three latencies above, a VGET
stream at one request a cycle) and random traffic checked against a reference
model, which is not part of the repository. The unit testbench, the
equivalence check and the layout have not been run on it.
