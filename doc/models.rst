Protocol models
===============

The full/empty protocol is the part of the unit that is easiest to get subtly
wrong, so we check it with two small Murphi models before the slice RTL is
trusted. The message model follows commands, requests, responses, credits,
table copies and both resets between the hub, the slices, the router, the home
memory and the fabric domain, one message at a time. The pipeline model
follows the E-register pipeline of one slice cycle by cycle, with its tables
and with only the stalls and bypasses that the slice microarchitecture
document states. Both are written for rumur and live in ``model/murphi``.

Both models are deliberately small: two registers, two ports, two
waiting-reader entries and two outstanding entries. That is the smallest size
at which requests collide on a register, on a bank, on a waiting-reader entry
and on a tag.

Running them
------------

``make model`` runs four checks one after the other. Each copies its model
into ``build/model/RUN``, sets the constants of the run, translates it with
``rumur --threads 2 --deadlock-detection stuck``, compiles the C with
``cc -O2 -mcx16`` and runs the checker under a limit of 300 s. A run fails on
any error, on a case it was told to reach and did not (a ``cover``), and on the
time limit. ``make model-RUN`` runs one of them. The make variables
``MESSAGES_SET`` and ``PIPELINE_SET`` add constants to every run of one model,
which is how the broken rules below are switched on, for example
``make model-pipeline PIPELINE_SET="FAULT=3"``.

rumur comes from the Debian package of the same name. The figures below were
measured with rumur 2025.02.02 on two threads of a shared 2.0 GHz Xeon. The
models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Checker time
   * - ``messages``
     - message model as written: 2 commands on port 0, 1 on port 1, one core
       reset, one fabric reset, no table write, no translation faults
     - 3,884,121
     - 111 s
   * - ``messages-tables``
     - message model with 1 command, 2 core resets, 1 fabric reset, 2 table
       writes and translation faults
     - 469,010
     - 10 s
   * - ``pipeline``
     - pipeline model as written: 3 commands from two ports, with the search
       for a way back to rest
     - 439,312
     - 83 s
   * - ``pipeline-one-port``
     - pipeline model with 4 commands from port 0, one return credit, without
       the search for a way back to rest
     - 1,148,585
     - 73 s

Translation and compilation add about 15 s a run, so ``make model`` took
5 min 26 s. Each model stays under five minutes. All four runs pass and
reach every listed case.

Message model
-------------

The message model has two slices. Slice 0 is complete: two E-registers with
full and error bits, data and a waiting-reader table of two entries, an
outstanding table of two entries with register, kind and epoch, a one-entry
outbound queue, a request credit counter, a one-entry response buffer, its
copy of the translation entry and the epoch. Slice 1 only drains its command
FIFO, so that a DESC needs credits from two slices and ordinary traffic can
hold them.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - Ports
     - Port 0 and port 1 take LOAD, STORE, GET, PUT, FADD, CAS (on the pair of
       the two registers), DESC and a command for slice 1. A LOAD is tagged
       with the port's command count.
   * - Hub
     - A port register per port, a command credit counter per slice (FIFO
       depth 2), the unit-wide DESC pointer that keeps every credit while a
       DESC waits.
   * - Links
     - Request credits (one router buffer) and response credits (one buffer
       entry); tags ``{epoch, entry}``. The network holds responses in any
       order, up to three.
   * - Home
     - One memory word, answering each request with a good or a bad status.
   * - Fabric domain
     - The master translation entry (valid and a one-bit node), the epoch, the
       AHB-Lite write with its four-phase handshake to the core domain, each
       level seen through its own synchronizer with any delay.
   * - Resets
     - A core reset clears the slices and the hub, keeps what is in the
       network, and sends the fabric domain a reset that it sees later. A
       fabric reset clears the master entry and the epoch and abandons a
       write. Each is followed by a table copy, a core reset also by the
       drain window. A write that arrives after the fabric domain has seen a
       core reset and before the copy is done ends with ERROR at once.

The drain window has no length in the model. It ends only when no response
to an operation from before the reset is left in the router, the network or
the response buffer. That is the system's side of the bargain in the
Interface specification (every request answered within 1,024 cycles).

The run fails on any message that its state does not expect: a fill of a full
register, a fill whose operation is not the one that emptied the register, a
return for no LOAD of that port, a credit beyond a buffer's depth, a request
or response sent into a full buffer, a FIFO overflow, and a response dropped
outside the drain window. It also checks that

- at most one operation is outstanding per register (a busy outstanding entry
  means an empty register, and no two entries name one register),
- a full register holds the value that the specification gives it, and every
  LOAD returns once, with that value,
- commands of one port reach each slice in order and after that port's last
  DESC,
- the slices hold the master entry and the epoch whenever the ports are ready
  and no write is in flight, and a table write completes only when every slice
  holds it,
- nothing is stuck before everything is back at rest (the checker's deadlock
  test), and rest can be reached from every state (a liveness property).

The ``messages`` run reaches two DESCs waiting at once, a LOAD waiting for a
PUT acknowledgement, a PUT acknowledgement with a bad status, two LOADs of one
port waiting for one fill, and a late response with the current epoch dropped
in the drain window after a fabric reset and a core reset. The
``messages-tables`` run reaches a table write that ends with ERROR at a core
reset.

Left out
~~~~~~~~

- Cycles. The model is untimed: lanes, stops, the return path and return
  credits are not in it (a return reaches its port at once), and a credit
  comes back in the step that frees its buffer.
- SWAP, VGET and VPUT.
- The centrifuge, the descriptors' contents (a DESC is a version number) and
  all but one translation entry.
- The ``ERR_STATUS`` clear handshake, and what the AHB-Lite master sees of an
  abandoned transfer.
- In the ``messages`` run, translation faults and table writes. In the
  ``messages-tables`` run, all traffic but one command of port 0.
- Data is kept modulo 4, with the registers at 1 and 2 and memory at 3 at
  the start, and a STORE from port p writing p + 1.

Pipeline model
--------------

One rule of the pipeline model is one clock cycle. The rule computes every
stage from the state at the start of the cycle, in the order of the slice
microarchitecture document, and its parameters are what the environment does
in that cycle: a command from the hub (or none), the status of the home's
answer, which response the router passes (or none), whether the stop frees a
return buffer entry, and whether the element in C3 faults.

.. list-table::
   :header-rows: 1

   * - Stage or table
     - In the model
   * - Command input register, FIFO
     - FIFO of 2, hub credits for the input register and the FIFO, a credit
       back for each command that enters D
   * - D
     - LOAD, STORE, GET, PUT and DESC with the completion rules of the
       dispatch table; the state read sees a fill event of its own cycle; D's
       change wins over F's; a LOAD in a data fill event takes the fill data
   * - X
     - hit returns, miss compares with the fill event, else takes the lowest
       free waiting-reader entry
   * - Full and error bits, macro
     - two registers, local 0 and 4, in one bank: one read port (C2 operand,
       then acknowledgement read, then LOAD) and one write port (fill, then
       STORE); a read returns the row as it was before a write in its cycle
   * - Waiting-reader table
     - 2 entries of register, port and tag
   * - Issue queue, V, C1, C2, C3
     - issue queue of 2, launch counts, operand read in C2, entry search a
       cycle ahead, fault or issue in C3
   * - Outstanding table
     - 2 entries of register and kind
   * - Request queue, fault queue, link
     - 2 each, one link credit, a router buffer of one request that the home
       answers in the next cycle
   * - N, response buffer
     - buffer of 2, router credits, N passes the oldest response when F is
       free and the fault queue empty
   * - F
     - one fill at a time, fault first; candidates are the entries valid at
       the start of the event; one reader per port per release; pending set;
       acknowledgement read and its retry
   * - Return queue and output register
     - queue of 4, two return credits (one in ``pipeline-one-port``), the
       stop freeing entries when the environment chooses

The specification side is kept as ghost state. A command takes effect when it
leaves D, and a fill when its event happens (before D in the same cycle). A
LOAD that finds its register full in the specification is owed that value. A
LOAD that finds it empty is owed the result of the operation that emptied it.
Every return is checked against that, port by port. The run also checks that

- the full bit and the data of a full register follow the specification,
- a register is empty exactly while one operation of it is in the issue queue,
  V, C1 to C3, the fault queue, the outstanding table or F before its event,
- every waiting reader, and every miss in X, has a fill coming that will
  release it,
- commands of a port leave D in order, and an operation takes the descriptor
  in force when it left D,
- no queue overflows, C3 always finds its entry, a STORE never writes a bank
  that a fill writes, and a return never carries two tags of one port,
- in the ``pipeline`` run, the slice can always come back to rest with no LOAD
  owed (a liveness property).

Both runs reach each of these cases: a LOAD miss meets the fill event in X; a
LOAD in D sees the fill event of its cycle; a LOAD takes fill data through the
bypass; a STORE gives way to a fill of its bank; a STORE waits for an
acknowledgement read; an acknowledgement read loses its bank to C2; a PUT
acknowledgement releases a reader with the macro data; a fault releases a
reader; two readers of one port leave in successive cycles; a hit and a
release go out in one cycle. The ``pipeline`` run also reaches one return that
serves both ports. ``pipeline-one-port`` also reaches a STORE in D while the
acknowledgement read of its fill event loses its bank, and a LOAD held in D for
room in the return queue.

Left out
~~~~~~~~

- Reset, the 128-cycle clear, the drain window and the epoch: the model
  starts running and every response is expected.
- VGET, VPUT, FADD, SWAP and CAS, so also the STORE rule for a CAS that still
  has to read ``ereg ^ 1``. PUT covers the operand read and the
  acknowledgement, GET the data fill.
- The centrifuge and the translation table. A fault in C3 is the
  environment's choice, at most once a run; so is a response with a non-zero
  status.
- The block copy of the state bits in D (the RTL checks it against the state
  bits; the model reads the state bits).
- Latency. No budget is checked.
- At these sizes the return queue never fills far enough for F to wait for
  room (the RTL's overflow assertion covers that), and the router buffer
  holds one request.

What the models found
---------------------

With every rule as written, both models pass. The message model shows
findings L1, L2 and L3 of the design review fixed: two DESCs from two ports
with traffic never deadlock (L2), a PUT keeps its register empty until its
acknowledgement (L3), and a response to a lost operation never fills a new one
(L1). It also
shows that the epoch is not what protects against L1: with the epoch compare
taken out, the message model still passes, and with the drain window taken out
it fails even with the epoch in place, once a fabric reset falls between the
request and the core reset (R3 in the design review). The pipeline model shows
the four rules of finding O2 each necessary: without any one of them a LOAD
waits for ever or returns the wrong value.

Two rules below came out of the models alone. Rule 5 (the fabric domain waits
for ``write_done`` to fall before a new write) is in no document, and rule 12
(a STORE waits for an acknowledgement read from the fill event's own cycle) is
stated too loosely in the slice microarchitecture document. The models also
made rules 6 and 7 precise, and needed two readings of the slice document,
rules 13 and 14.

Rules for the specification
---------------------------

These are the decisions the models rest on. Rules 1 to 9 concern the
Interface and design specifications, rules 10 to 14 the slice.

1. The drain window, not the epoch, keeps responses of operations lost at a
   core reset out of the operations that follow it. It must last until the
   system has answered every request sent before the reset. The epoch only
   turns a late response after one core reset, with no fabric reset in
   between, into a response error.
2. After a core reset the router gives a request credit for each request
   buffer that is free. A request that it still holds is answered like any
   other, and its credit comes back when the buffer frees.
3. While any port has a DESC at its head, the hub grants no other command and
   keeps every command credit as it returns. One pointer for the whole unit
   chooses which DESC goes.
4. A PUT empties its register when it leaves D, and only its acknowledgement
   fills it again, with the data unchanged (and the error bit set by a bad
   status).
5. The fabric domain raises ``write_request`` only while it sees
   ``write_done`` low. A write ended by a reset can leave ``write_done`` high in
   the core domain after the fabric domain is idle again, and a new request
   raised then would complete at once.
6. The table copy after either reset waits until the write handshake is idle
   on both sides, which includes the core domain seeing ``write_request`` low
   and dropping ``write_done``.
7. A table write whose ``write_done`` the fabric domain sees before it sees a
   core reset completes with OKAY, and the copy after the reset carries the new
   entry. A write still pending when the fabric domain sees the reset, or
   arriving after that and before the copy is done, ends with ERROR and the
   master entry keeps its value. Either way the slices hold the master table
   when the ports are ready again.
8. The core domain may still apply a write whose request the fabric domain has
   dropped, from the held address and data. That is harmless, because it
   always happens before the copy that follows the reset.
9. The fabric domain sees every core reset (toggles the epoch and ends a
   pending write) before it grants the copy after that reset.
10. A LOAD is compared with every fill from its state read to its
    waiting-reader entry: D sees the fill event of its own cycle, a miss in X
    compares with the fill event of its cycle, and a fill's candidates are the
    entries valid at the start of its event. A matched miss that is not served
    in the event cycle takes its entry and joins the fill's pending set.
11. A LOAD in D in the cycle of a data fill event of its register takes the
    fill data (the macro has no read-through), a STORE gives way to a fill that
    writes its bank, an acknowledgement's readers get the row read after the
    fill event, and a release takes at most one reader per port.
12. A STORE to r waits while F holds an acknowledgement of r whose read has not
    yet been made, and that includes the fill event's own cycle. In that cycle
    the acknowledgement read can lose its bank to an operand read in C2, and a
    STORE let through would overwrite the row before the read.
13. V launches when the request queue count, the fault queue count and the
    elements in C1 to C3 add up to at most the request queue depth less one,
    and the used outstanding entries and the elements in C1 to C3 to at most
    the table size less one, both without the new element. With this reading
    no queue overflowed and C3 always found its entry.
14. D judges room in the issue queue on the count at the start of the cycle,
    so an entry that V takes in the same cycle does not make room.

Broken rules
------------

Each model has a constant ``FAULT`` that is 0 as committed. Setting it breaks
one rule, and every run of a broken rule failed as shown, within 70 s. The runs
were made with ``make model-RUN MESSAGES_SET="..."`` or ``PIPELINE_SET="..."``.
With two threads the state count at which a failing run stops, and the trace
it prints, vary a little from run to run.

.. list-table::
   :header-rows: 1

   * - Run and constants
     - Rule broken
     - What the checker printed
   * - ``messages``, ``FAULT=1``
     - drain window ends at once
     - ``invariant "no response is dropped outside the drain window" failed``
   * - ``messages``, ``FAULT=1 CHECK_RESPONSE_ERROR=0``
     - as above, and a dropped response is allowed
     - ``Assertion failed: ... fill answers an operation that did not empty
       this register``
   * - ``messages``, ``FAULT=1 CHECK_RESPONSE_ERROR=0 FABRIC_RESETS=0
       CHECK_COVERS=0``
     - as above, without the fabric reset
     - ``No error found`` (2,247,466 states): the epoch covers a single core
       reset
   * - ``messages``, ``FAULT=2``
     - each slice reserves its credit for a DESC of its own choice
     - ``deadlock``
   * - ``messages``, ``FAULT=3``
     - a PUT leaves its register full
     - ``invariant "at most one operation outstanding per register" failed``
   * - ``messages``, ``FAULT=4``
     - epoch not compared
     - ``No error found`` (3,884,121 states): the drain window is enough
   * - ``messages``, ``FAULT=5``
     - a PUT acknowledgement writes its data
     - ``invariant "full register holds the specified value" failed``
   * - ``messages-tables``, ``FAULT=6``
     - the fabric raises a write while it still sees ``write_done``
     - ``Assertion failed: ... table write completes before every slice holds
       it``
   * - ``messages-tables``, ``FAULT=7``
     - the copy does not wait for the handshake to be idle
     - ``Assertion failed: ... table write completes before every slice holds
       it``
   * - ``pipeline``, ``FAULT=1``
     - X does not compare a miss with the fill event
     - ``invariant "every waiting reader has a fill coming" failed``
   * - ``pipeline``, ``FAULT=1 CHECK_WAITERS=0 COMMANDS=2 CHECK_COVERS=0``
     - as above, with the invariant off
     - ``liveness property "no reader waits forever" violated``
   * - ``pipeline``, ``FAULT=2``
     - D does not see a fill of its own cycle
     - ``invariant "every waiting reader has a fill coming" failed``
   * - ``pipeline``, ``FAULT=3``
     - no fill-to-LOAD bypass in D
     - ``Assertion failed: ... LOAD returns the wrong data``
   * - ``pipeline``, ``FAULT=4``
     - a STORE does not give way to a fill of its bank
     - ``Assertion failed: ... STORE and fill write one bank``
   * - ``pipeline``, ``FAULT=5``
     - an acknowledgement releases its readers without the macro read
     - ``Assertion failed: ... LOAD returns the wrong data``
   * - ``pipeline``, ``FAULT=6``
     - a fill releases every reader of a port at once
     - ``Assertion failed: ... two readers of one port in one return``
   * - ``pipeline``, ``FAULT=7``
     - a matched miss that takes an entry does not join the pending set
     - ``invariant "every waiting reader has a fill coming" failed``
   * - ``pipeline-one-port``, ``FAULT=8``
     - a STORE does not wait for an acknowledgement read
     - ``Assertion failed: ... LOAD returns the wrong data``
   * - ``pipeline-one-port``, ``FAULT=9``
     - a STORE waits for an acknowledgement read only after the fill event
     - ``Assertion failed: ... LOAD returns the wrong data``

``CHECK_RESPONSE_ERROR``, ``CHECK_WAITERS`` and ``CHECK_COVERS`` switch off one
check each, so that a broken rule can be followed past the first check that
catches it. They are 1 as committed.

Counterexamples and bench tests
-------------------------------

Each trace below is the checker's, cut to the steps that matter, with the
bench test it should become. Registers r0 and r4 are E-registers 0 and 4 of
slice 0, which share a bank. In the pipeline traces "t" is the cycle in
which the response is in the slice's link input register, so its fill event is
at t + 1. A command in the slice's command input register at cycle c is in D
at c + 1 when the FIFO is empty.

Stale response after the drain window (``messages``, ``FAULT=1``)
   GET r0 is answered, a core reset follows, the table copy and the drain end,
   and only then is the response looked up. It finds its entry free and sets
   the response-error bit. Bench (``core_reset``): hold the response of a GET across
   a core reset and release it 1,000 cycles after ``rst_n`` rises. No
   ``ERR_STATUS`` bit is set, the ports stay not ready until the drain window
   ends, and r0 reads 0.

The epoch comes round again (``messages``, ``FAULT=1 CHECK_RESPONSE_ERROR=0``)
   From epoch 0, GET r0 takes tag {0, 0}, the home answers, a core reset toggles
   the epoch to 1, ``hresetn`` alone sets it back to 0, the copy carries epoch
   0, and the next GET r0 takes tag {0, 0} again. The old response fills r0 with
   the old word. (R3 in the design review is the same with the epoch starting
   at 1 and the resets in the other order.) Bench (``reset_epoch``): epoch 1 after a
   core reset, GET r with tag {1, 5} held in the router, ``hresetn`` pulsed,
   then a core reset. Deliver the held response during the drain window and
   check that it is dropped silently, that the first GET after the window
   carries tag {1, 5} and that r takes only the new response's data.

DESC deadlock (``messages``, ``FAULT=2``)
   Both ports hold a DESC; slice 0 keeps its credit for port 0 and slice 1 for
   port 1, and neither DESC can go. Bench (``desc_table``): DESCs on two ports in
   one cycle, with the slices' round-robin pointers skewed by earlier traffic
   and a VGET stream on a third port. Both DESCs complete, and a GET behind each
   on its port uses its descriptor.

PUT leaves its register full (``messages``, ``FAULT=3``)
   PUT r0 leaves r0 full with its request in flight, so a GET r0 behind it would
   be a second operation on r0. Bench (``reset_epoch``, as for L3 in the design
   review): PUT r, GET r, LOAD r, STORE r and LOAD r from one port, with the
   home failing the PUT. The first LOAD returns the GET's data with status 0,
   the STORE takes effect after the GET's fill, and the second LOAD returns the
   STORE's value.

PUT acknowledgement data (``messages``, ``FAULT=5``; ``pipeline``, ``FAULT=5``)
   PUT r0 with r0 at 1, LOAD r0 waits, the acknowledgement (data field 0)
   releases it. The LOAD must return 1. Bench (``ordering``, R1 in the design
   review): PUT r holding 0x1234, then LOAD r on the same port, with the home
   putting 0xDEAD_BEEF in the acknowledgement's data field. The LOAD returns
   0x1234 with status 0.

Stale ``write_done`` (``messages-tables``, ``FAULT=6``; R4 in the design review)
   A table write reaches the core domain, which applies it and raises
   ``write_done``; the fabric domain sees ``write_done`` high, then the core
   reset, and ends the write with ERROR. After the copy a second write is raised
   while the fabric domain still sees ``write_done`` high, and it completes
   before any slice holds it. Bench (``core_reset``): start a table write, assert
   ``rst_n`` within a few ``hclk`` cycles of the write reaching the slices, and
   write the entry again in the first ``hclk`` cycle that the bus allows after
   the ports are ready. A GET through the entry taken after that write's
   ``HREADYOUT`` uses the second value.

Copy before the handshake is idle (``messages-tables``, ``FAULT=7``)
   A table write reaches the core domain and ``hresetn`` abandons it. The copy
   of the cleared table runs while the core domain still sees the request, the
   core domain then applies the abandoned write and raises ``write_done``, and
   a new write completes at once on that ``write_done``.
   Bench (``fabric_reset``): pulse ``hresetn`` while a table write is being
   applied, write the entry again in the first ``hclk`` cycle after
   ``hresetn`` rises, and check the GET after ``HREADYOUT`` and the
   read-back.

Miss in X meets the fill event (``pipeline``, ``FAULT=1`` and ``FAULT=7``)
   GET r0 is issued, LOAD r0 reaches the slice's command input register at
   cycle t - 1, so it is in D at t (r0 empty, a miss) and in X at t + 1, the
   fill event. Without the compare, or without the pending set, the LOAD takes a
   waiting-reader entry that no fill will ever release. Bench (``ordering``):
   sweep the LOAD's arrival at the slice from 3 cycles before to 3 cycles after
   the response, for a near and a far slice, with the response data distinct
   from the register's old value. Every LOAD returns the response data.

State read in the fill's cycle (``pipeline``, ``FAULT=2`` and ``FAULT=3``)
   LOAD r0 in the input register at cycle t is in D at t + 1, the fill event.
   D must see r0 full, and because the macro returns the old row in that cycle,
   the LOAD must take the fill's data through the bypass. The same sweep covers
   this alignment. Without the bypass the LOAD returns r0's old value (1) in
   place of the word read (3).

STORE against a fill of its bank (``pipeline``, ``FAULT=4``)
   GET r0 is filled while STORE r0 waits in D; in the fill event D sees r0 full
   and the STORE would write the bank in the same cycle as the fill. Bench
   (``ordering``): GET r0, then STORE r4 timed to reach D in r0's fill event,
   then LOAD r4 and LOAD r0; and the same with STORE r0 in place of STORE r4.
   The LOADs return the STORE's value and, for r0 in the first case, the
   GET's data.

Two readers of one port (``pipeline``, ``FAULT=6``)
   Two LOADs of one port wait on r4 behind a PUT that the home fails, and the
   release would put both tags of that port in one return. Bench (``ordering``,
   R2 in the design review): GET r outstanding, port 0 sends LOAD r with tags
   1 and 2. Both return, one per cycle, with the GET's data.

STORE during an acknowledgement read (``pipeline-one-port``, ``FAULT=8``, ``FAULT=9``)
   PUT r0, LOAD r0 (waits), PUT r4, STORE r0. The acknowledgement of r0 has its
   fill event while PUT r4 reads its operand in C2, so the acknowledgement read
   loses the bank; the STORE r0, in D in that cycle, must wait. If it does not,
   the read in the next cycle returns the STORE's value and the LOAD returns it
   in place of r0's value before the PUT. Bench (``ordering``): that sequence
   from one port, with the acknowledgement's delay swept over the cycles in
   which PUT r4 is in C2. The first LOAD returns r0's value before the PUT, and
   a LOAD after the STORE returns the STORE's value.

Open points in the documents
----------------------------

- Rules 5 and 12 are not in the documents yet. The slice microarchitecture
  document says a STORE waits while "F has no acknowledgement read of it
  pending" without saying that the fill event's own cycle counts.
- Rule 7 makes the Interface specification's "pending when the core reset
  comes" precise. The fabric domain sees ``write_done`` and the core reset
  through separate synchronizers, so either can arrive first, and the
  specification should say that the first one seen decides.
- Rule 9 needs ``rst_n`` to stay low long enough for the fabric domain's
  synchronizer, or a stretched reset event. Neither specification gives a
  minimum width.
- The ordering table of the Interface specification has no row for a command
  taken before a fabric reset and run after the copy of the cleared table. The
  message model lets it use either table.
- Rule 2 reads "one credit for each request buffer it holds" in the Interface
  specification as free buffers.
- Rules 13 and 14 are readings of the slice microarchitecture document, which
  does not say whether the launch counts include the new element, or whether
  an entry that V takes in a cycle makes room for D in that cycle.
