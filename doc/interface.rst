=========================
Tropicbird-TSN interface
=========================

Tropicbird-TSN takes frame descriptors from the switch core, holds them in
per-port queues and grants them to the eight egress MACs according to each
port's gate lists and credit shapers. Software configures it over APB, the
gPTP block gives it network time, and the safety island sees which ports are
quarantined. This document gives what can be seen at the top's ports and
registers, with the rules a testbench needs to check it.

Throughout, a cycle is one period of ``clk_core`` (0.8 ns), and "cycle t" at a
pin means the value that the rising edge ending cycle t samples.


Ports
=====

Input and output budgets are the delay outside the block, counted from the
mean clock arrival at the block's port registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded
with 10 fF in the constraints. Bus bit 0 is the least significant.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 16 18 8

   * - Port
     - Dir
     - Width
     - Clock
     - Budget outside
     - Edge
   * - ``clk_core``
     - in
     - 1
     - 1.25 GHz
     -
     - north
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - see Resets
     - west
   * - ``clk_apb``
     - in
     - 1
     - 100 MHz
     -
     - west
   * - ``rst_apb_n``
     - in
     - 1
     - asynchronous
     - see Resets
     - west
   * - ``enq_valid``
     - in
     - 1
     - ``clk_core``
     - 360 ps
     - north
   * - ``enq_data``
     - in
     - 64
     - ``clk_core``
     - 360 ps
     - north
   * - ``enq_ready``
     - out
     - 1
     - ``clk_core``
     - 360 ps
     - north
   * - ``ptp_time``
     - in
     - 64
     - ``clk_core``
     - 320 ps
     - north
   * - ``mac_grant_valid``
     - out
     - 8
     - ``clk_core``
     - 520 ps
     - south
   * - ``mac_grant_data``
     - out
     - 512
     - ``clk_core``
     - 520 ps
     - south
   * - ``mac_grant_ready``
     - in
     - 8
     - ``clk_core``
     - 520 ps
     - south
   * - ``safety_quarantine``
     - out
     - 8
     - ``clk_core``
     - 440 ps
     - west
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``apb_pstrb``
     - in
     - 4
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``apb_pprot``
     - in
     - 3
     - ``clk_apb``
     - 4 ns (ignored)
     - west
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - 4 ns (1.28 ns in shift)
     - west
   * - ``test_mode``
     - in
     - 1
     - static
     - changes only in reset
     - west
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     -
     - west
   * - ``scan_in``
     - in
     - 36
     - group clock of the chain
     - 1.28 ns (shift), 10 ps (``func``)
     - west
   * - ``scan_out``
     - out
     - 36
     - group clock of the chain
     - 1.28 ns (shift), 10 ps (``func``)
     - west
   * - ``scan_phase``
     - out
     - 1
     - ``clk_core``
     - 320 ps
     - west

Port p's grant uses ``mac_grant_valid[p]``, ``mac_grant_ready[p]`` and
``mac_grant_data[64*p+63:64*p]``. The south pins run in port order, port 0 at
the west end.

Scan chains 4p to 4p+3 (``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``) belong
to port p and shift with group p/2 (rounded down). Chains 32 to 35 belong to the
top and shift with group 0. Group g's clock passes the ``clk_core`` pulse of
every cycle whose number modulo 4 is g, so each group shifts at 312.5 MHz and
800 ps after the group before it. ``scan_phase`` is 1 in each ``clk_core`` cycle
that begins with an edge that clocks group 0, so a tester that samples it at a
rising edge sees 1 one edge after each edge of group 0. It is 0 in the other
three cycles, and whenever ``test_mode`` is 0. While ``rst_core_n`` is low in
test mode, every group clock passes every pulse and the ring holds group 0,
so the reset stages of every partition are clocked and the ring leaves reset
in a known phase; ``scan_phase`` then follows the phase from the first cycle
after ``rst_core_n`` rises. Its budget is 40% of the core
period, as the scan ports have 40% of the 3.2 ns group period. In shift every
register of the top is on group 0's clock, and the functional pins keep their
budgets against that clock, except the APB pins, which the tester drives with
40% of the shift period outside.

Functional mode has ``test_mode`` = 0 and ``scan_en`` = 0. Shift mode has both
at 1. In test mode ``enq_ready``, ``mac_grant_valid``, ``safety_quarantine``,
``apb_pready`` and ``apb_pslverr`` are held at 0, and the SRAMs are neither
clocked nor accessed. ``scan_out`` is meaningful only in shift mode.


Formats
=======

Descriptor
----------

A descriptor is 56 bits. The block never interprets the handle.

=========  ==========================================================
Bits       Field
=========  ==========================================================
55         kind (0 Ethernet, 1 CAN XL tunneled over Ethernet)
54:43      frame length in bytes, 0 to 4095
42:0       frame handle
=========  ==========================================================

Enqueue word
------------

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:61      port, 0 to 7
60:56      queue, 0 to 31
55:0       descriptor
=========  ==========================================================

Grant word
----------

=========  ==========================================================
Bits       Field
=========  ==========================================================
63         reserved, 0
62         last: the queue held no further descriptor when this one
           was granted
61         shaped: ``Q_SHAPE`` of the queue was 1 at the decision
60:56      queue number
55:0       descriptor, as enqueued
=========  ==========================================================

Wire time
---------

The wire bytes of a frame include the minimum frame and the 20 bytes of
preamble, start delimiter and inter-frame gap:

* Ethernet: ``max(length, 64) + 20``
* CAN XL: ``max(length + TUNNEL_OVERHEAD, 64) + 20``

A port sends one byte a cycle, so the wire cycles of a frame equal its wire
bytes (84 to 4370). Its wire time in whole nanoseconds is
``wire_ns = ceil(wire_bytes * 4 / 5)``. A frame's wire time uses the
``TUNNEL_OVERHEAD`` that its copy holds when the frame enters its queue's head
cache.

SRAM words
----------

Both memories of a copy store 64-bit words made of 56 data bits and 8 check
bits of a (64,56) SEC-DED code. The code is internal. At the ports only its
effect shows, through the counters and through error injection, which flips
word bits 0 and 1.

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:56      check bits
55:0       data: a descriptor, or a gate entry
=========  ==========================================================

A gate entry, as stored in the data bits:

=========  ==========================================================
Bits       Field
=========  ==========================================================
55:52      0
51:32      gate mask, bit q set when queue q is open (bits at or above
           ``NUM_QUEUES`` are ignored)
31:0       interval in ns
=========  ==========================================================


Enqueue
=======

A descriptor transfers at each rising edge of ``clk_core`` at which
``enq_valid`` and ``enq_ready`` are both 1. The source may change or withdraw
``enq_valid`` and ``enq_data`` while ``enq_ready`` is 0. ``enq_ready`` comes
from a register and does not depend on ``enq_valid`` in the same cycle. While
every addressed port takes descriptors, one descriptor is taken each cycle.

Descriptors leave the top's skid buffer in order. A descriptor that is at the
head of the skid buffer in cycle h is dropped there when its port is disabled
(``PORT_ENABLE[p]`` = 0), quarantined (``QUARANTINE[p]`` = 1) or reloading
(``RELOAD_BUSY[p]`` = 1) in cycle h - 2, or a reload of it begins in cycle
h - 1 (``RELOAD_BUSY[p]`` rises then). Without a stall h is the cycle after its
transfer. The drop is counted in ``ENQ_DROP[p]``, whatever that port's
back-pressure. A descriptor for any other port waits at the head of the skid
buffer while that port cannot take more, which stalls the shared interface.
``enq_ready`` then falls, and the descriptor behind it waits too, even when it
is for another port.

A descriptor that reaches its port is taken or dropped by both copies. It is
dropped, and counted in exactly one counter, on the first of these checks
that fails:

#. the queue number is below ``NUM_QUEUES`` (else ``DROP_QUEUE``),
#. the frame length is not above ``MAX_FRAME`` (else ``DROP_LENGTH``),
#. the queue holds fewer descriptors than ``Q_SIZE`` (else ``DROP_FULL``).
   A queue with ``Q_SIZE`` = 0 drops every descriptor this way.

A descriptor transferred at the pins in cycle t reaches its partition's pins
in cycle t + 3 and the copies in cycle t + 4. A descriptor that leaves the
skid buffer in cycle s reaches the copies in cycle s + 3. After a stall,
``enq_ready`` rises in the cycle after the buffer's head leaves. The copies
accept or drop the descriptor of cycle t in cycle t + 6. If its queue was
empty, it is in the queue's head cache, and eligible, from cycle t + 9, so its
grant can appear at the MAC pins from cycle t + 13. Otherwise it waits behind
the queue's earlier descriptors, and the next head of a queue is cached 12
cycles after the decision that removed the previous one. Within a queue,
descriptors are granted in the order they were taken.

Every descriptor taken at the pins is granted, still held in a queue, counted
in one of ``ENQ_DROP``, ``DROP_QUEUE``, ``DROP_LENGTH``, ``DROP_FULL`` and
``DROP_FLUSH``, or lost in a decision that the comparator suppressed, which
``MISMATCH_COUNT`` counts. This holds while no
counter has saturated.


Grants
======

MAC rule
--------

A grant transfers at each rising edge of ``clk_core`` at which
``mac_grant_valid[p]`` and ``mac_grant_ready[p]`` are both 1.
``mac_grant_valid[p]`` stays 1, with ``mac_grant_data`` unchanged, until its
grant transfers.

The MAC may raise ``mac_grant_ready[p]`` at any time. Once it has raised it,
it must hold it at 1 until a grant has transferred, and it may lower it in the
cycle after the transfer. Under this rule every grant transfers in the cycle in
which it first appears at the pins. A grant that waits one cycle or more for
ready is a protocol error of the MAC. It still transfers, once ready returns,
and ``PROTOCOL_ERR[p]`` counts it. A late grant can end after its gate has
closed. No grant is lost or repeated.

Decision timing
---------------

We call the cycle in which a copy evaluates eligibility and loads its
selection register the decision cycle e. For a grant that appears at the pins
in cycle g:

* the decision cycle is e = g - 4,
* the copy used the MAC ready sampled at the pin in cycle g - 6,
* the copy used the time ``now_ns`` = ``ptp_time`` sampled in cycle g - 9,
  plus ``TIME_OFFSET``.

With ready held and a queue eligible, ``mac_grant_valid[p]`` rises 6 cycles
after ``mac_grant_ready[p]`` rises. The limit is 7 cycles.

Selection
---------

In decision cycle e a copy grants queue q when all of these hold:

* the port is not busy (a decision in cycle d for a frame of W wire cycles
  keeps it busy until cycle d + W, the first in which it can decide again),
* the MAC ready that the copy sees is 1,
* the port is enabled, not quarantined, and no reload or position calculation
  is running,
* queue q is below ``NUM_QUEUES`` and holds a descriptor,
* the gate of queue q is open at ``now_ns``,
* if queue q is shaped, its credit is not negative,
* the head frame fits, which means that the time from ``now_ns`` to the queue's
  next close is at least ``4 + wire_ns`` of the head frame (4 ns is
  ``DECISION_DELAY_NS``),
* no higher-numbered queue meets all of the above.

With ``NUM_QUEUES`` at 8, queue 7 has the highest priority. The head descriptor is
removed from its queue in the decision cycle. Grants of one port are at least
84 cycles apart, and back-to-back minimum frames leave exactly 84 cycles apart.

A frame granted in cycle g starts at ``ptp_time(g)`` and ends at
``ptp_time(g) + 0.8 * wire_bytes``, which is never after its queue's next
close. This holds while ``ptp_time`` advances with the core clock, 4 ns in
every 5 cycles. Nine cycles then advance it by at most 8 ns, so with
``TIME_OFFSET`` at 4 the start is at most ``now_ns + 4``, and the fit check
covers the whole frame.

Credit shaper
-------------

Credit is counted in 1/256 byte, in a signed 24-bit register per queue. A
queue limited to a fraction f of the line has ``IDLE_SLOPE`` = round(256 f) and
``SEND_SLOPE`` = ``IDLE_SLOPE`` - 256.

A queue is transmitting in the ``wire_bytes`` cycles e + 1 to e + wire_bytes
after its decision cycle e. It is waiting while it holds at least one
descriptor. A descriptor is held from the cycle in which the copies accept it
(cycle t + 6 under Enqueue) through its decision cycle. Every cycle, the next
credit of queue q is:

* 0 if the queue is not shaped,
* else ``sat(credit + SEND_SLOPE)`` if it is transmitting, whatever its gate,
* else unchanged if its gate is closed,
* else ``sat(credit + IDLE_SLOPE)`` if it is waiting,
* else 0 if the credit is positive, and otherwise
  ``sat(min(0, credit + IDLE_SLOPE))``.

``sat`` clamps to ``[LO_CREDIT, HI_CREDIT]``. Eligibility in a cycle uses the
credit held in that cycle. A reload sets every credit to 0.


Gate lists
==========

Lists and writing
-----------------

Each port holds 256 gate entries in two lists. Entries 0 to 127 form list 0,
and entries 128 to 255 list 1. ``PORT_STATUS[0]`` names the operational list.
The list named by ``GATE_CTRL[1]`` is the admin list, which software fills and
then requests.

Software writes an entry by loading ``GCL_STAGE_MASK`` and
``GCL_STAGE_INTERVAL`` and then writing the entry's absolute index to
``GCL_WRITE``, which stores the pair as one word. Entries are not readable.
Before it requests a list of n entries, software must have written all n of
them since reset. An entry with an interval of 0 is skipped. A request with
``ADMIN_CYCLE`` or ``ADMIN_LEN`` at 0 is ignored, and a length above 128 is
taken as 128.

Entry timing
------------

A list with base time C, cycle time T and entries I0 to I(n-1) starts a cycle
at every time C + kT. Within a cycle, entry i starts at the cycle start plus
I0 + ... + I(i-1) and lasts Ii ns. The entry running when the cycle ends is
truncated there, and entries that would start later do not run in that cycle.
If the intervals add up to less than T, entry n-1 runs from their sum to the
cycle end, even with an interval of 0. At a time that is both the end of one
entry and the start of the next, the next entry's mask applies.

The gate of queue q is open at time t when bit q of the mask of the entry
running at t is 1. With ``GATE_CTRL[0]`` (gate enable) at 0, every gate is open
and no close is ever near, not even a pending change time. With gate enable at
1 and no list applied since reset, every gate is closed.

List change
-----------

A write of ``GATE_CTRL`` with bit 8 set requests a change. It takes
``ADMIN_BASE``, ``ADMIN_CYCLE``, ``ADMIN_LEN`` and the admin select
``GATE_CTRL[1]`` as they are after the write, and sets ``PORT_STATUS[1]``. Let B
be ``ADMIN_BASE`` and ``now_ns`` the copies' time in the cycle the request
reaches them.

* If B is later than ``now_ns``, the change time is B.
* Otherwise the change time is the first B + kT (T = ``ADMIN_CYCLE``) later
  than ``now_ns``, found by the position calculation.

At the change time the operational list stops, truncating its running entry,
and the requested list starts its entry 0. ``OPER_BASE`` then reads B,
``OPER_CYCLE`` the requested cycle, ``OPER_LEN`` the length taken (at most
128), ``PORT_STATUS[0]`` the requested list, ``PORT_STATUS[1]`` reads 0 and
``PORT_STATUS[2]`` reads 1.
A change can name the list that is already operational, which restarts it at
the change time with the new base, cycle and length. List changes are made
whatever the gate enable, which only chooses between the operational list and
all gates open.

Whether a change blocks selection depends on how far ahead of ``now_ns`` it
is requested. The table holds for lists whose entries, as they run after
truncation at the cycle end, are all at least 64 ns long.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Behaviour
   * - B at least 64 ns after ``now_ns``
     - No block. Gate state and closes are exact.
   * - B 16 to 63 ns after ``now_ns``
     - No block. Gate state is exact. During entry 0 of the new list the
       reported close may be earlier than the true one, never later.
   * - B less than 16 ns after ``now_ns``, or not later than it
     - Position calculation. Selection is blocked from the second cycle
       after the request for 480 to 482 cycles (about 386 ns).
   * - First list after reset, B later than ``now_ns``
     - No block. Every gate is closed until B, and exact from it.
   * - Request while another change is pending
     - Replaces it. No block if the pending change has not yet been prepared,
       which starts at most 96 ns before its change time. Otherwise a
       position calculation.
   * - Request while a position calculation runs
     - The calculation restarts.
   * - Request in the cycle a pending change is applied
     - The pending change is applied, and the request becomes the next
       pending change.

Before the first list is applied, every gate is closed with gate enable at 1
and open with gate enable at 0.

Closes and the fit
------------------

For an open queue q at ``now_ns``, the next close is the earliest of:

* the start of the first later entry whose mask has bit q clear, looking
  through the rest of this cycle and on into later cycles,
* the change time of a pending list change, which counts as a close for
  every queue whatever the requested list holds, from the 8th cycle after the
  request reaches the copies (until then a change time that the request
  replaced may still count).

The end of a cycle is not a close. Entry 0 of the next cycle decides whether
the gate stays open across it. The executor looks 4096 ns ahead (the
horizon). A close further away than that is treated as no close, which admits
any frame, because the longest frame (4095 bytes with 255 bytes of overhead)
needs 4 + 3496 ns. A closed queue has no fit at all.

The look-ahead is exact at every cycle for lists whose entries, as they run,
are all at least 64 ns long (``MIN_INTERVAL_NS``). With shorter entries the
gate state stays exact, but the executor may see a close earlier than the true
one. It then holds back a frame that would have fitted, and never grants one
that does not fit.

A double-bit error in a gate entry makes that entry's mask 0, so every gate
is closed while it runs, in the copy that read it. The error is reported on
every read of the entry, and each walk that passes the entry reads it again.

Position calculation and time steps
-----------------------------------

The position calculation finds, from ``now_ns``, the cycle k and the entry of
the operational list that cover the current time, from the elapsed time
``now_ns - OPER_BASE`` divided by ``OPER_CYCLE`` and a walk through the
entries. While it runs, every gate reads closed, whatever the gate enable, so
no grant is made, waiting credits stay frozen, and queues keep their
descriptors. It runs on:

* a reload, with selection blocked for 480 to 481 cycles, after which the
  reload is reported done,
* a change requested less than 16 ns ahead of ``now_ns``, or not later than
  it, as above,
* a time step, which is any change of ``now_ns`` from one cycle to the next
  other than 0 or +1 ns. Selection is blocked for 480 to 481 cycles. In the
  cycle of the step itself the executor still shows the schedule of the old
  time.

With no list applied since reset and no change pending, a reload runs no
position calculation and is reported done within 32 cycles, and a time step
blocks nothing.

A write of ``TIME_OFFSET`` is a time step when it makes ``now_ns`` change by
other than 0 or +1 ns from one cycle to the next. ``ptp_time`` that advances
with the core clock, 4 ns in every 5 cycles, never makes one.

If the time falls before ``OPER_BASE``, every gate stays closed until
``OPER_BASE``.

A position calculation makes every pending change whose time is not later
than 384 ns after the calculation starts, a change time that a step has passed
included. The change reads as made from then, and the requested list runs at
its position for the time when the calculation ends.


Time
====

``ptp_time`` is network time in nanoseconds. It passes five register stages
before a copy uses it: the top's input register, its row register, the band
register beside the partition, the partition's boundary register, and the
copy's register that adds the 16-bit ``TIME_OFFSET``. So ``now_ns`` in cycle t is ``ptp_time`` sampled in cycle
t - 5 plus ``TIME_OFFSET``. The reset value 4 compensates the 5 cycles (4.0 ns),
so that ``now_ns`` matches the time at the pins when ``ptp_time`` advances at
the rate of the core clock. All sixteen copies use the same time in the same
cycle.


Registers
=========

APB rules
---------

The block is an APB4 slave on ``clk_apb`` with a 16-bit byte address and 32-bit
data. ``apb_paddr[1:0]`` is ignored. ``apb_pprot`` is ignored. Reads ignore
``apb_pstrb``.

An access starts in its setup phase, when ``apb_psel`` is 1 and
``apb_penable`` is 0. It inserts wait states until the core has performed it,
so that a later access sees its effect. With ``clk_apb`` at 100 MHz,
``apb_pready`` is 1 in the 4th cycle of the access phase for a global register
and in the 5th for a port register and for a write of ``TUNNEL_OVERHEAD``,
``MAX_FRAME`` or ``TIME_OFFSET``. ``apb_pready`` and ``apb_pslverr`` come
from registers. An access that ends with ``apb_pslverr`` has no effect, and a
read that ends with it returns 0. It ends with ``apb_pslverr`` when:

* the address is unmapped (0x9000 to 0xFFFF, gaps in a window, or queue
  registers of a queue at or above ``NUM_QUEUES``),
* it writes a read-only register, except the counters marked WC,
* it writes a port window with ``apb_pstrb`` other than 4'hF (WC counters
  included),
* the two copies of the port answer differently (see Lockstep, quarantine
  and release),
* the core is in reset, or the two ends of the bridge do not yet agree after a
  reset. Such an access ends in the first cycle of its access phase.

Global registers honour byte strobes. A byte lane whose strobe is 0 is not
written, and a command bit acts only if its lane is written. A write of a WC
counter clears it whatever the data and strobes, and ends without error. A
read of a write-only register returns 0 without error. Reserved bits read 0
and ignore writes.

Access types: RO read-only, RW read-write, WO write-only (reads 0), WC read-only
counter that any write clears. Counters marked saturating stop at their
maximum.

Global registers
----------------

Base 0x0000. Counters are per port p, at the address given plus 4p.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54534E01
     -
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0
     - [7:0] port p enabled
   * - 0x008
     - ``QUARANTINE``
     - RO
     - 0
     - [7:0] port p quarantined, as ``safety_quarantine``
   * - 0x00C
     - ``RELEASE``
     - WO
     - 0
     - [7:0] write 1 to release port p
   * - 0x010
     - ``TUNNEL_OVERHEAD``
     - RW
     - 0
     - [7:0] CAN XL tunnel overhead in bytes
   * - 0x014
     - ``MAX_FRAME``
     - RW
     - 1522
     - [11:0] longest frame taken, in bytes
   * - 0x018
     - ``TIME_OFFSET``
     - RW
     - 4
     - [15:0] ns added to the distributed time
   * - 0x01C
     - ``ERR_INJECT``
     - RW
     - 0
     - [2:0] port, [3] copy (0 A, 1 B), [4] target (0 descriptor store, 1
       gate list), [5] flip two bits, [8] write 1 to send (reads 0)
   * - 0x020
     - ``RELOAD_BUSY``
     - RO
     - 0
     - [7:0] a reload of port p is running
   * - 0x040
     - ``MISMATCH_COUNT[p]``
     - WC
     - 0
     - [15:0] saturating, rises of the port's mismatch
   * - 0x060
     - ``CORRECTED_A[p]``
     - WC
     - 0
     - [15:0] saturating, corrected single-bit reads in copy A
   * - 0x080
     - ``CORRECTED_B[p]``
     - WC
     - 0
     - [15:0] saturating, the same in copy B
   * - 0x0A0
     - ``ENQ_DROP[p]``
     - WC
     - 0
     - [15:0] saturating, descriptors dropped at the top
   * - 0x0C0
     - ``PROTOCOL_ERR[p]``
     - WC
     - 0
     - [15:0] saturating, grants transferred late
   * - 0x0E0
     - ``SCRATCH``
     - RW
     - 0
     - [31:0]

A write of ``TUNNEL_OVERHEAD``, ``MAX_FRAME`` or ``TIME_OFFSET`` is also
written to the shadow registers of all sixteen copies, and completes only once
every copy holds the new value.

Port registers
--------------

Port p's window starts at 0x1000 * (p + 1). Offsets are within the window.
Queue q's registers start at 0x100 + 0x20 * q.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``PORT_ID``
     - RO
     - 0
     - reserved, reads 0
   * - 0x004
     - ``PORT_STATUS``
     - RO
     - 0
     - [0] operational list, [1] list change pending, [2] a list has been
       applied, [3] reload running
   * - 0x010
     - ``GATE_CTRL``
     - RW
     - 0
     - [0] gate enable, [1] admin list, [8] write 1 to request a change
       (reads 0)
   * - 0x014
     - ``ADMIN_BASE_LO``
     - RW
     - 0
     - [31:0] base time bits 31:0, ns
   * - 0x018
     - ``ADMIN_BASE_HI``
     - RW
     - 0
     - [31:0] base time bits 63:32
   * - 0x01C
     - ``ADMIN_CYCLE``
     - RW
     - 0
     - [31:0] cycle time, ns
   * - 0x020
     - ``ADMIN_LEN``
     - RW
     - 0
     - [7:0] entries, 1 to 128
   * - 0x024
     - ``OPER_BASE_LO``
     - RO
     - 0
     - [31:0] base time of the operational list, bits 31:0
   * - 0x028
     - ``OPER_BASE_HI``
     - RO
     - 0
     - [31:0] bits 63:32
   * - 0x02C
     - ``OPER_CYCLE``
     - RO
     - 0
     - [31:0]
   * - 0x030
     - ``OPER_LEN``
     - RO
     - 0
     - [7:0]
   * - 0x040
     - ``GCL_STAGE_MASK``
     - RW
     - 0
     - [19:0] gate mask
   * - 0x044
     - ``GCL_STAGE_INTERVAL``
     - RW
     - 0
     - [31:0] interval, ns
   * - 0x048
     - ``GCL_WRITE``
     - WO
     - 0
     - [7:0] entry index, 0 to 255
   * - +0x00
     - ``Q_BASE[q]``
     - RW
     - 0
     - [8:0] first slot of the ring
   * - +0x04
     - ``Q_SIZE[q]``
     - RW
     - 0
     - [9:0] slots in the ring, 0 to 512
   * - +0x08
     - ``Q_SHAPE[q]``
     - RW
     - 0
     - [0] credit-shaped
   * - +0x0C
     - ``IDLE_SLOPE[q]``
     - RW
     - 0
     - [23:0] signed
   * - +0x10
     - ``SEND_SLOPE[q]``
     - RW
     - 0
     - [23:0] signed
   * - +0x14
     - ``HI_CREDIT[q]``
     - RW
     - 0x7FFFFF
     - [23:0] signed upper limit
   * - +0x18
     - ``LO_CREDIT[q]``
     - RW
     - 0x800000
     - [23:0] signed lower limit
   * - +0x1C
     - ``Q_STATUS[q]``
     - RO
     - 0
     - [9:0] descriptors held, [31:16] credit bits 23:8
   * - 0x400
     - ``DROP_FULL``
     - WC
     - 0
     - [15:0] saturating
   * - 0x404
     - ``DROP_QUEUE``
     - WC
     - 0
     - [15:0] saturating
   * - 0x408
     - ``DROP_LENGTH``
     - WC
     - 0
     - [15:0] saturating
   * - 0x40C
     - ``DROP_FLUSH``
     - WC
     - 0
     - [15:0] saturating, descriptors removed by a reload
   * - 0x410
     - ``GRANT_COUNT``
     - WC
     - 0
     - [31:0] wrapping, grants decided
   * - 0x414
     - ``UNCORRECTABLE``
     - WC
     - 0
     - [15:0] saturating, uncorrectable SRAM reads in this copy
   * - 0x800
     - ``SH_OVERHEAD``
     - RO
     - 0
     - [7:0] shadow of ``TUNNEL_OVERHEAD``
   * - 0x804
     - ``SH_MAX_FRAME``
     - RO
     - 1522
     - [11:0] shadow of ``MAX_FRAME``
   * - 0x808
     - ``SH_TIME_OFFSET``
     - RO
     - 4
     - [15:0] shadow of ``TIME_OFFSET``

A queue's ring is the slots ``Q_BASE`` to ``Q_BASE + Q_SIZE - 1``, modulo 512.
Software must keep the rings of a port apart, keep ``Q_SIZE`` at 512 or less,
and change ``Q_BASE`` or ``Q_SIZE`` only while the queue is empty. Otherwise
the queue's content is undefined until the next reload.

A port register access is answered by both copies and compared. When the
answers agree, copy A's is returned. When they differ, the access ends with
``apb_pslverr`` and zero data, and the difference counts as a mismatch.


Lockstep, quarantine and release
================================

The two copies of a port are compared on every grant, every enqueue result,
every uncorrectable SRAM read, every reload completion and every register
answer. Corrected single-bit errors are not compared. On the first difference
the port's comparator suppresses the grant of that cycle and all grants until a
reload starts, and the top:

* sets ``QUARANTINE[p]`` and ``safety_quarantine[p]``,
* stops decisions of the port,
* adds 1 to ``MISMATCH_COUNT[p]``,
* starts a reload and sets ``RELOAD_BUSY[p]``.

A reload empties every queue of the port and counts the removed descriptors in
``DROP_FLUSH``, sets every credit to 0, and runs the position calculation of
the operational list. It changes no register and no gate entry.
``RELOAD_BUSY[p]`` clears when both copies have finished and agree. The port
stays quarantined.

Because a reload keeps the configuration, a fault in a copy's registers or
gate list can survive it. Software rewrites the configuration while the port
is quarantined and then writes 1 to ``RELEASE[p]``. This starts a second
reload. When it completes with the copies in agreement, ``QUARANTINE[p]`` and
``safety_quarantine[p]`` clear and the port resumes, if it is enabled. A
``RELEASE`` bit for a port that is not quarantined, or whose reload is still
running, is ignored.

Each new difference counts once more and starts a new reload, whether or not
the port is quarantined. The copies count uncorrectable reads in their own
``UNCORRECTABLE`` registers, and the register is read through the comparator.
After an error in one copy the two counts differ, so a read of it ends with
``apb_pslverr`` and zero data and is itself a new difference. Software clears
the register, with any write, while the port is quarantined and before it
writes ``RELEASE``. Otherwise the first read after the release quarantines the
port again.

Error injection
===============

A write of ``ERR_INJECT`` with bit 8 set arms the chosen copy of the chosen
port. The armed copy flips bit 0 (and bit 1 if bit 5 was set) of the next word
that it writes into the chosen memory, and disarms. A new command while a copy
is armed replaces the armed one.

* A single flipped bit is corrected on every read of that word and counted in
  ``CORRECTED_A[p]`` or ``CORRECTED_B[p]``. The counters count reads. A walk
  starts at every entry boundary and reads up to 4096 ns ahead, so a gate
  entry is counted at least once each time the list passes it, and up to once
  more for each entry boundary in the 4096 ns before it. The port keeps
  running.
* Two flipped bits make the word's reads uncorrectable in that copy, which is a
  difference and quarantines the port. A descriptor word leaves with the
  reload. A gate entry stays until software writes it again.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Enqueue write and head refill read on one descriptor bank
     - The refill reads first and the write waits in the write buffer. A refill
       of a slot whose word is still in the buffer takes it from the buffer.
       Nothing shows at the ports.
   * - ``GCL_WRITE`` and an executor read of the gate-list SRAM
     - The order is free. The write is not lost, and a write to the admin list
       does not change the running schedule.
   * - ``GCL_WRITE`` to the operational list, or to a requested list before its
       change time
     - The entry is written. The schedule is undefined until the next change
       or reload. While the port is quarantined this is safe, because the
       release reload recalculates the position.
   * - Register write during a reload
     - The write is applied. The reload uses the configuration as it reads it,
       so the order is free. New ``Q_BASE`` or ``Q_SIZE`` values define the ring
       from the end of the next reload, which a release always provides.
   * - ``RELEASE`` while a reload of that port runs
     - Ignored, ends without error.
   * - Enqueue for a port that is reloading, quarantined or disabled
     - Taken at the pins, dropped at the top and counted in ``ENQ_DROP[p]``.
       The other ports keep running and the shared interface is not stalled.
   * - Descriptor already on its way to a port when a reload starts
     - Either taken and then removed by the reload (``DROP_FLUSH``) or dropped
       by the copy. It is counted once.
   * - Two events for one counter in one cycle (``CORRECTED_A``, ``CORRECTED_B``
       or ``UNCORRECTABLE``, when both memories of a copy report together)
     - Both count. The second may be counted a cycle later.
   * - Clearing write and an event in the same cycle
     - The counter reads 1 afterwards.
   * - Change request and application of a pending change in one cycle
     - The pending change is applied and the request becomes the next pending
       change. The copies apply a pending change up to 4 ns before its change
       time.
   * - ``PORT_ENABLE[p]`` cleared while a grant is on its way
     - Grants already decided are delivered. No later decision is made.


Resets
======

``rst_core_n`` and ``rst_apb_n`` are active low. Each asserts asynchronously and
releases through a two-stage synchronizer in its own clock. Both clocks must
run while a reset is asserted. The core registers are reset through a
registered reset pipeline, and the partitions leave reset last.

* No port accepts a transfer while the logic behind it is in reset.
  ``enq_ready`` and every ``mac_grant_valid`` are forced to 0 asynchronously
  when ``rst_core_n`` asserts, by reset synchronizers beside their pins, and
  stay 0 until the core has left reset. ``enq_ready`` first rises at the
  fourth ``clk_core`` edge after the core synchronizer releases, which is after
  the last partition stage has left reset.
* ``safety_quarantine`` is forced to 0 asynchronously too, and is 0 after
  reset.
* A reset of the core alone resets every core register, queue, credit and
  counter. Every port is then disabled and not quarantined, and gate entries
  must be written again before a list is requested.
* A reset of the APB domain alone leaves the core scheduling, with its
  registers, queues and counters unchanged.
* Each reset clears both ends of the bridge's handshake. From the reset until
  both ends agree again, every APB access ends with ``apb_pslverr`` and has no
  effect. Once the APB side has seen the other end down, such an access ends
  in the first cycle of its access phase.
* A transfer interrupted by either reset has no effect. For a reset of the APB
  domain alone, an access whose access phase had begun when the reset asserts
  may still be performed, within 16 ``clk_core`` cycles of the assertion,
  although the master never sees it end. No other access is performed after
  the reset.
* ``test_mode`` changes only while both resets are asserted.

Minimum lengths
---------------

===============  ==========  ==========================
Reset            Minimum     In cycles
===============  ==========  ==========================
``rst_core_n``   3.2 ns      4 ``clk_core`` cycles
``rst_apb_n``    10 ns       1 ``clk_apb`` cycle
===============  ==========  ==========================

A core reset reaches ``enq_ready``'s register through four stages: the core
synchronizer, the stage that crosses the die, and the two stages of the
enqueue unit. The registers behind every ``mac_grant_valid`` and the copies'
registers are no further away. The local force synchronizers release two or
three edges after the pin rises. A reset of four cycles spans four edges, so
the pipeline has cleared every forced register before its force lifts, and
the release never changes a pin.

The APB synchronizer clears at once and releases at the second ``clk_apb`` edge
after the pin rises, which resets the bridge's APB end. One ``clk_apb`` cycle
makes sure that an edge of that clock falls within the reset.

The bridge's bounds below hold with ``clk_core`` at 1.25 GHz. The APB end
reports the core end down from the fourth rising ``clk_apb`` edge after
``rst_core_n`` falls, however short the reset. The reset reaches the bridge's
core end at the third ``clk_core`` edge, before the second rising ``clk_apb``
edge, and the APB end adds its two-flop synchronizer and one register. An
access whose setup phase begins at or after that edge ends in the first cycle
of its access phase. After a reset of the APB domain alone, the same holds for
an access whose setup phase begins at or after the second rising ``clk_apb``
edge after ``rst_apb_n`` rises. An access that is in its access phase at that
edge ends in the cycle after the next edge.

Both ends agree again at the sixth rising ``clk_apb`` edge after the later
release, and at exactly the fifth after a reset of the APB domain alone. An
access whose setup phase begins at or after that edge is answered normally.
The sixth edge comes from a minimum core reset that the APB end sees only at
the fourth edge after the assertion, which is then the third after the
release. The core end sees the APB end down within four ``clk_core`` cycles and
raises its state, and the APB end sees that two edges later and reports itself
up at the third. After a longer core reset the core end raises its state
within seven ``clk_core`` cycles of the release, so the ends agree by the
fourth edge. After a reset of the APB domain the core end stays up, and the
APB end reports itself up at the third edge after its synchronizer releases.
