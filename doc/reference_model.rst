Reference model
===============

The reference model is the command semantics of the Interface specification
written as a Python 3.11 module (``model/eru_model.py``, standard library
only). It holds the architectural state of the unit and moves it one event at
a time: a command taken from a port, a response on a slice's link, a reset
edge or an AHB-Lite transfer. A testbench gives the model the same events as
the design and compares the requests, the returns and the register reads. The
model has no notion of cycles.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Names
   * - Word formats, packed and unpacked
     - ``Command`` (with ``desc_command`` for DESC), ``Request``,
       ``Response``, ``Return``, ``TableEntry``, ``pack_tag``,
       ``pack_table_copy``
   * - Centrifuge and translation, as pure functions
     - ``gather``, ``centrifuge``, ``translate``, ``route``,
       ``element_index``
   * - Register interleaving
     - ``slice_of``, ``local_index``, ``ereg_of``
   * - Home memory action of each request
     - ``memory_action``
   * - Unit state
     - ``EregisterUnit``: 4,096 registers with data, full and error bits,
       eight descriptors and a table copy per slice, the master table, the
       epoch, the 32 sticky error bits and the operations outstanding on
       each register

``EregisterUnit(slices=8)`` accepts 5 to 8 slices, as the ``SLICES``
parameter does.

Driving the model
-----------------

``command(port, word)`` takes one 128-bit command and returns an ``Outcome``
with the requests it issued and the returns it produced. A request carries
its register (``ereg``) but no tag, because the entry of the outstanding
table is the design's choice. The testbench reads the entry from the design's
request and passes it to ``assign_entry(request, entry)``, which fills in the
tag ``{epoch, entry}``. After that, ``apply_response(slice, word)`` decodes a
96-bit response, finds the operation by its tag and fills the register. It
returns the LOADs released by the fill and whatever the slice's held commands
then issue or return. A response whose tag names a free entry, or whose epoch
differs from the entry's, is dropped and sets the response-error bit of that
slice, or is dropped silently in the drain window. A test that does not track
tags can call ``respond(ereg, status, data)`` instead.

For example, a LOAD that follows a GET of the same register waits and
returns the fill:

.. code-block:: python

   unit = EregisterUnit()
   unit.ahb_write(TABLE_ADDRESS, TableEntry(True, 0x40, 0x7FF).pack())
   get = unit.command(0, Command(Opcode.GET, ereg=0x60, operand=0x20).pack())
   unit.command(0, Command(Opcode.LOAD, ereg=0x60, tag=7).pack())   # no return yet
   tag = unit.assign_entry(get.requests[0], entry=0)
   done = unit.apply_response(4, Response(data=0x4242, tag=tag).pack())
   assert done.returns == [Return(0, ReturnStatus.GOOD, 7, 0x4242)]

Each slice keeps its commands in one queue, in the order the model was
given them. The head of the queue runs when every register it names is full,
and nothing behind it runs before it. A LOAD of an empty register leaves the
queue for the slice's 16-entry waiting-reader table, unless the table is
full, in which case it waits at the head like any other command. A DESC is
queued in every slice, so a command held ahead of it in one slice still uses
the old descriptor while the other slices already use the new one. A fill
releases the register's waiting readers first, in table order, and then lets
the queue move.

Resets and registers
--------------------

Each reset has an assert and a release method (``assert_core_reset``,
``release_core_reset``, ``assert_fabric_reset``, ``release_fabric_reset``),
and ``core_reset``, ``fabric_reset`` and ``both_resets`` do both edges. The
drain window opens when the core reset is released and lasts until
``end_drain_window()`` is called. The command ports raise ``PortNotReady``
while a reset, the drain window or the table copy keeps them not ready. The
design's ports close up to four ``clk`` cycles after ``hresetn`` falls
(Interface specification, Resets), so a testbench calls
``assert_fabric_reset`` when they close, after the commands they took.

The slices keep their own copy of the table and the epoch, which the model
replaces only at the copy that follows a release. Commands that a fill lets
run while ``hresetn`` is low therefore still use the old table and epoch,
as the Interface specification (Resets) describes.

``ahb_read(address, size)`` and ``ahb_write(address, data, size)`` return
``HResp.OKAY`` or ``HResp.ERROR``. A write can be split into
``start_ahb_write`` and ``finish_ahb_write`` to place a reset edge while it
is pending. A TABLE or ``ERR_STATUS`` write pending at a core reset, or
started during one, ends with ERROR and changes nothing. A transfer pending
at a fabric reset is abandoned and ``finish_ahb_write`` returns ``None``.

Running the tests
-----------------

The tests are in ``tests/test_model.py`` and need pytest, which is installed
from PyPI where it is missing (``pip install pytest``). From the repository
root:

.. code-block:: sh

   python3 -m pytest tests/test_model.py

They cover the worked centrifuge example, range and translation faults,
every opcode, vector element indices with a negative stride, CAS operands,
the fill and fault rules, the waiting and ordering cases of the Interface
specification (Ordering), the register interleaving, the resets and the
AHB-Lite register map. Each test name gives the rule it checks. A run on
Python 3.11.7 with pytest 9.2.0 passed all 102 tests.

Open readings
-------------

Where the Interface specification leaves a case open, the model takes the
reading below. A checker built on the model must accept the other reading
too until the specification settles it.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
   * - Epoch after both resets together
     - 0, the fabric reset value
   * - ``ERR_STATUS`` clear abandoned by a fabric reset
     - No bit cleared, although the core domain may already have cleared
       them
   * - Responses between the release of the core reset and the table copy
     - Dropped silently, as in the drain window
   * - FADD sum
     - Modulo 2^64

Two ordering cases allow more than one outcome, and the model gives one of
them. Commands of two ports meet in the order of the ``command`` calls, and
a command uses the table entry in force when it leaves its slice queue, so a
command held across a table write uses the new entry.

Opcode 15 from a port is a bad command here, as the Interface specification
requires. The slice takes opcode 15 at its input as a table copy, so this
case deserves a directed test on the design.

Not modelled
------------

The model leaves out everything that is timing or flow control: latency,
credits on the links and command lanes, the depths of the command FIFO, the
response buffer and the return buffers, the capacity of the outstanding
table, round-robin arbitration in the hub, one return per cycle on a port,
the synchronizer delay of ``ERR_STATUS``, the length of the drain window and
scan. The model gives a slice's requests in the order of the ``command``
calls. The design sends them in the order in which the slice takes their
commands (Interface specification, Request link), which keeps the order of
each port but may interleave two ports otherwise, so a testbench matches a
request against the oldest one outstanding from each port.
