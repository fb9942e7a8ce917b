Vestibule-MXU interface
=======================

Vestibule-MXU takes outer-product, operand-load and tile-store commands from
four cores, runs them on one 8 x 8 grid of INT8 multipliers with INT32
accumulators, and writes finished tiles to the cluster L2. This page gives
what you see at the ports and registers of ``mxu_top`` and of the slice
partition ``mxu_slice``, with every rule that a testbench needs.

Every port of the core domain is sampled or driven by a flip-flop at the
pins, so nothing passes combinationally from an input to an output. Cycle
numbers below count rising edges of ``clk``. A transfer on a valid/ready port
happens in a cycle in which both are high at the rising edge that ends it.
Before a transfer, valid may fall and the other inputs may change.

Parameters
----------

========================  =======  ==============================================
Name                      Value    Meaning
========================  =======  ==============================================
``COLUMNS``               8        PE columns per slice (6 also elaborates)
``L2_STORE_CREDITS``      16       depth of the L2 store buffer, credits at reset
========================  =======  ==============================================

``COLUMNS`` values other than 6 and 8 stop elaboration with a message. Only 8
meets the port widths below and the rate of 64 MACs per cycle.

Top ports
---------

N is 0 to 3. Budgets are input or output delays from the mean arrival of the
clock at the registers, in mode ``func``.

=====================  ===  =====  ======  ======================================
Port                   Dir  Width  Edge    Meaning
=====================  ===  =====  ======  ======================================
``clk``                in   1      south   core clock, 1 GHz
``ring_clk``           in   1      south   ring clock, 200 MHz, asynchronous
``rst_n``              in   1      south   core domain reset, active low
``ring_rst_n``         in   1      south   ring domain reset, active low
``coreN_cmd_valid``    in   1      south   command valid
``coreN_cmd_ready``    out  1      south   command ready
``coreN_cmd_op``       in   2      south   0 LOAD, 1 MAC, 2 MUL, 3 STORE
``coreN_cmd_tile``     in   2      south   tile of the core, 0 to 3
``coreN_cmd_slot``     in   3      south   operand slot, 0 to 7
``coreN_cmd_addr``     in   32     south   STORE base address (bytes)
``coreN_rsp_valid``    out  1      south   STORE done, one cycle
``coreN_rsp_tile``     out  2      south   tile of the STORE that is done
``coreN_rsp_load``     out  1      south   LOAD reserved, one cycle
``coreN_rsp_slot``     out  3      south   slot of the reserved LOAD
``l2_ld_valid``        in   1      south   load beat valid
``l2_ld_ready``        out  1      south   load beat ready
``l2_ld_core``         in   2      south   core that the beat belongs to
``l2_ld_data``         in   128    south   A vector in 63:0, B vector in 127:64
``l2_st_valid``        out  1      north   store row valid
``l2_st_last``         out  1      north   last row (row 7) of a tile
``l2_st_core``         out  2      north   core of the STORE
``l2_st_addr``         out  32     north   row address
``l2_st_data``         out  256    north   row data, column j in 32j+31:32j
``l2_st_credit``       in   1      north   one store buffer entry freed
``ring_in_valid``      in   1      south   ring flit valid, on ``ring_clk``
``ring_in_data``       in   42     south   ring flit
``ring_node_id``       in   4      south   node number of the unit on the ring, tied by the parent
``ring_out_valid``     out  1      north   ring flit valid, on ``ring_clk``
``ring_out_data``      out  42     north   ring flit
``scan_en``            in   1      south   scan shift enable
``scan_in``            in   32     south   scan chain inputs
``scan_out``           out  32     north   scan chain outputs
=====================  ===  =====  ======  ======================================

==================================  ========  =======  =======
Interface                           Clock     Input    Output
==================================  ========  =======  =======
``coreN_cmd_*``, ``coreN_rsp_*``    clk       500 ps   500 ps
``l2_ld_*``                         clk       560 ps   560 ps
``l2_st_*``                         clk       450 ps   450 ps
``ring_in_*``, ``ring_node_id``     ring_clk  2.0 ns
``ring_out_*``                      ring_clk           2.0 ns
==================================  ========  =======  =======

Scan chains 0 to 15 run through the slices (chain ``4*i + j`` is chain ``j``
of ``u_slice<i>``). Chains 16 to 31 hold the top's own flip-flops, and the
``ring_clk`` flip-flops have chains of their own among them. ``scan_en`` is
held low in mode ``func``.

Commands
--------

A command is one transfer on ``coreN_cmd_*``. A core's commands are carried
out in program order for the rules in the order table below. Commands of
different cores share nothing but bandwidth, because each core has its own
four tiles and eight operand slots, so their relative order is free.

========  ===========================================================================
Op        Action
========  ===========================================================================
LOAD      reserves operand slot ``slot``. The next L2 beat for this core lands in it.
MAC       ``tile[i][j] += A[i] * B[j]`` for i, j in 0 to 7, from slot ``slot``
MUL       ``tile[i][j] = A[i] * B[j]``, which starts a new accumulation
STORE     writes the tile to the L2 as 8 rows, then pulses ``coreN_rsp_valid``
========  ===========================================================================

A and B are signed INT8 vectors taken from the slot: ``A[i]`` is bits
``8i+7:8i`` and ``B[j]`` is bits ``64+8j+7:64+8j``. Products are signed 16-bit
and are added in 32-bit two's complement, which wraps. Fields that an op does
not use (``slot`` of a STORE, ``tile`` of a LOAD, ``addr`` of all but STORE)
are ignored. After ``rst_n`` every tile and every operand slot reads as zero
until it is first written.

Command port and LOAD reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coreN_cmd_ready`` comes from a flip-flop. It is low while the core domain is
in reset, while the core is disabled in ``CTRL``, and while the port's
four-entry command buffer could not take two more commands. A command that is
accepted waits in that buffer, in order. A LOAD at the head of the buffer is
reserved only when all of these hold:

* slot ``slot`` has no earlier reservation whose beat has not landed;
* no earlier MAC or MUL of the core that reads slot ``slot`` is waiting for its
  grant;
* every earlier STORE of the core has sent its last row.

In the cycle after the reservation, ``coreN_rsp_load`` is high for one cycle
with ``coreN_rsp_slot``. There is exactly one such pulse for each LOAD, in
program order. The core sends the L2 read of a LOAD only after its pulse. A
MAC, MUL or STORE at the head of the buffer moves into the core's eight-entry
queue when the queue has room. Commands behind a LOAD that waits also wait.

A core has at most eight reservations without a beat, one for each slot.

Clearing a core's ``CTRL`` bit only holds its ready low. Commands that the
port has accepted are carried out.

L2 load return
~~~~~~~~~~~~~~

``l2_ld_ready`` comes from a flip-flop. It is low while the core domain is in
reset and high at all other times, so a beat is never held back. It rises at
the fourth ``clk`` edge after ``rst_n`` rises. A beat for core ``c`` lands in
the slot of core ``c``'s oldest reservation that has no beat yet. The L2 must
therefore return each core's beats in the order of that core's
``coreN_rsp_load`` pulses. A beat for a core with no reservation waiting is
dropped and sets bit ``c`` of ``ERROR``.

A beat that arrives at the pins in cycle b can be read by a MAC or MUL that
is granted from cycle b + 2 on.

Order rules of one core
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====================  ===================================================
Earlier                Later                  Rule
=====================  =====================  ===================================================
LOAD slot s            MAC/MUL reading s      reads the beat of that LOAD
MAC/MUL reading s      LOAD slot s            the LOAD is reserved only after the MAC/MUL is granted
LOAD slot s            LOAD slot s            the later LOAD is reserved only after the earlier beat has landed
LOAD                   STORE                  the STORE starts only after every earlier beat of the core has landed
STORE                  LOAD                   the LOAD is reserved only after the STORE has sent its last row
MAC/MUL on tile t      STORE of t             the STORE sees every earlier update of t
STORE of t             MAC/MUL on t           the STORE sees no later update of t
STORE                  STORE                  rows leave in program order, each tile as 8 rows in a block
=====================  =====================  ===================================================

A STORE's eight rows are never interleaved with another STORE's rows. Rows of
different cores' STOREs leave in an order that the unit chooses.

Tile store
~~~~~~~~~~

Row ``i`` of a STORE carries ``tile[i][0..7]`` with column ``j`` in bits
``32j+31:32j``, ``l2_st_addr = addr + 32*i`` modulo 2^32, ``l2_st_core`` set
to the core, and ``l2_st_last`` high on row 7 only. Rows leave one a cycle
while credits last. The unit holds a credit count, 16 after reset. Each row
spends one, and each cycle with ``l2_st_credit`` high returns one. No row is
sent without a credit, so at most 16 rows are ever unacknowledged. A credit
pulse that would take the count above 16 is ignored and sets bit 4 of
``ERROR``. A credit pulse while the core domain is in reset is ignored,
because the L2 store buffer is reset with it.

The L2 store buffer writes each row at a 32-byte boundary and ignores bits 4:0
of ``l2_st_addr``. A STORE whose ``addr`` has any of bits 4:0 set is carried
out like any other, with the addresses above, so its rows land at addresses
other than those that software asked for. Such a STORE sets bit 5 of
``ERROR``. If its first row is on the north pins in cycle r, the bit is set at
the ``clk`` edge that ends cycle r - 4 and reads as set in the core domain
from cycle r - 3. A STORE with bits 4:0 of ``addr`` all zero never sets it.

One cycle after the cycle in which the last row is on the north pins,
``coreN_rsp_valid`` is high for one cycle with the tile in
``coreN_rsp_tile``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

These figures hold for a unit with no other work, a resident tile and
credits available. They are design figures, and the testbench checks them as
upper bounds.

=================================================  =========
From                                               To
=================================================  =========
LOAD accepted in cycle a                           ``coreN_rsp_load`` high in a + 3
STORE accepted in cycle a                          first row on the north pins in a + 8
grant of a MAC or MUL (inside)                     accumulators updated 6 cycles later, in all four slices
grant of a STORE (inside)                          first row on the north pins 5 cycles later
=================================================  =========

The grid completes one outer product (64 MACs) a cycle when at least two cores
stream LOAD, MAC pairs into tiles that stay resident and every beat arrives
at most 12 cycles after its ``coreN_rsp_load`` pulse. Back-to-back STOREs
send one row a cycle when each credit returns at most 6 cycles after its row
is on the north pins.

Tile residency
~~~~~~~~~~~~~~

The grid holds two of the sixteen tiles (two banks in every PE). Other tiles
live in the backing memories of the slices and are swapped in on demand. The
exchange itself takes four cycles in every slice at once, and about 12 cycles
pass from the choice of a victim to the first grant to the new tile. Swaps are
not visible at the ports, except in timing and in the ``SWAPS`` counter.
Every MAC or MUL is granted within 200 cycles from the cycle in which it is
at its queue head with its slot landed, whatever the other cores do, as long
as every store credit returns at most 6 cycles after its row is on the north
pins. With slower credits, a MAC behind a STORE of its own tile waits for
that STORE's last row as well.

Configuration ring
------------------

The ring runs on ``ring_clk``. A flit present on ``ring_in_*`` in one ring
cycle leaves on ``ring_out_*`` in the next, whatever it holds. The ring has no
ready, so the unit never stalls it. From the first ``ring_clk`` edge after
``ring_rst_n`` falls until the release, ``ring_out_valid`` is low and
arriving flits are dropped.

=========  ====================================================================
Bits       Field
=========  ====================================================================
41         done: set by the node that carried out the access
40         write (1) or read (0)
39:36      node
35:32      register
31:0       write data, or read data on the way out
=========  ====================================================================

A valid flit whose node equals ``ring_node_id`` and whose done bit is clear
is carried out: a write updates the register and leaves with done set and its
data unchanged, and a read leaves with done set and the register's value in
bits 31:0. Any other flit leaves unchanged. The node field is shared by every
node on the ring, so each node, whether a unit or a node of another kind,
needs a number of its own, and a ring holds at most 16 nodes.

``ring_node_id`` must be tied to a constant, or held steady from at least one
``ring_clk`` cycle before ``ring_rst_n`` is released until at least two
``ring_clk`` cycles after ``ring_rst_n`` is next asserted. A change at any
other time can corrupt the flit in flight, because its done bit, its data and
a ``CTRL`` write may each follow the old or the new number.

The ring domain leaves reset two ``ring_clk`` edges after ``ring_rst_n``
rises. Flits sampled at those two edges are dropped, and the flit sampled at
the third edge is the first that the unit forwards or carries out, already
under the new ``ring_node_id``.

========  ====================  ====  ======  ==========================================================
Register  Name                  Type  Reset   Content
========  ====================  ====  ======  ==========================================================
0         ``CTRL``              RW    0xF     bit N enables core N's command port
1         ``ERROR``             RO    0       bits 3:0 beat for a core with no reservation, bit 4 credit above 16,
                                                bit 5 STORE address not a multiple of 32 bytes
2         ``OUTER_PRODUCTS``    RO    0       MAC and MUL grants
3         ``SWAPS``             RO    0       swaps started
4         ``STALLS``            RO    0       cycles with a ready MAC or MUL at a queue head and none granted
5         ``REVISION``          RO    below   release of the base layers and metal revision, writes ignored
6 to 15   none                  RO    0       read as zero, writes ignored
========  ====================  ====  ======  ==========================================================

Counters are 32 bits and wrap. ``ERROR`` bits are sticky until ``rst_n``,
and a reset of ``ring_rst_n`` alone leaves them set. Unused bits of ``CTRL``
and ``ERROR`` read as zero. Bit 5 of ``ERROR`` is set from release 4.1 on
and behaves the same in every later release. Releases before 4.1 have no
bit 5 and read it as zero whatever the address, so software that needs the
flag must first read a ``REVISION`` of 0x0000_4001 or later.

``STALLS`` counts the cycles in which the grid could work but does not. A
``clk`` cycle counts when at least one core's queue head is a MAC or MUL
whose slot has no reserved LOAD still waiting for its beat, and no MAC or
MUL is granted in that cycle. A slot that was never loaded counts as
landed, since it reads zero.
The count therefore measures contention for the grid: a tile that is not
resident and the swap that brings it in, a bank held by a swap or by the
drain, and the round robin among cores. A head that waits for its beat does
not count, because the L2's latency already shows at the core as the time
from its ``coreN_rsp_load`` pulse to the beat. These figures give the
cycles exactly:

* a MAC or MUL accepted in cycle a behind an empty queue and no LOAD is at
  the head from cycle a + 3; after the head is granted in cycle g, the next
  queued command is at the head from g + 1;
* a MAC or MUL accepted in cycle a behind a LOAD in the command buffer,
  with an empty queue, is at the head from the cycle after that LOAD's
  ``coreN_rsp_load`` pulse, or from a + 3 if that is later;
* a beat accepted on ``l2_ld_*`` in cycle b has landed from cycle b + 2;
* a head whose tile is resident is granted in the first cycle in which it
  is ready, when no other core has a ready head and no swap or drain holds
  its bank;
* a STORE granted in cycle g puts its first row on the north pins in g + 5;
* a MAC or MUL on a tile whose STORE is draining is granted at the earliest
  in the cycle after the drain's last row request, 4 cycles before that
  STORE's last row is on the north pins;
* while a core's port holds 12 commands that are not granted (8 in the
  queue and 4 in the command buffer) and ``coreN_cmd_valid`` stays high with
  the next one, ``coreN_cmd_ready`` rises for one cycle in g + 2 after each
  grant to that core's head in cycle g, and stays low otherwise;
* a cycle that counts is added to the counter two cycles later.

``REVISION`` names the layers that a unit is built from:

=====  =====================================================================
Bits   Field
=====  =====================================================================
31:16  zero
15:12  major number of the release whose base layers the unit has (4)
11:8   minor number of that release (4)
7:0    metal revision on those base layers, 0 for the base release itself
=====  =====================================================================

The value for each release:

=========================  ================  ==========================================
Release                    ``REVISION``      Base layers and metal revision
=========================  ================  ==========================================
1.0 to 2.1                 0x0000_0000       no register, register 5 reads as zero
2.2                        0x0000_2101       release 2.1, metal revision 1
2.3                        0x0000_2300       release 2.3, metal revision 0
3.0                        0x0000_3000       release 3.0, metal revision 0
4.0                        0x0000_4000       release 4.0, metal revision 0
4.1                        0x0000_4001       release 4.0, metal revision 1
4.2                        0x0000_4200       release 4.2, metal revision 0
4.3                        0x0000_4300       release 4.3, metal revision 0
4.4                        0x0000_4400       release 4.4, metal revision 0
=========================  ================  ==========================================

A later change in the metal layers alone steps bits 7:0 only. The value is
a constant: a read sampled at the third ``ring_clk``
edge after ``ring_rst_n`` rises, the first flit that the unit carries out,
returns it, and so does a read while ``rst_n`` alone is asserted.

Releases up to 2.1 have no ``REVISION`` register: register 5 reads as zero
there, and ``STALLS`` counts every cycle with a MAC or MUL at a queue head and
none granted, including the cycles in which every such head waits for its
beat. Software that reads ``REVISION`` as zero must take ``STALLS`` in that
older sense.

Values cross between ``ring_clk`` and ``clk`` by a request/acknowledge
handshake with the data held stable. A write of ``CTRL`` reaches
``coreN_cmd_ready`` within 12 ring cycles of the ``ring_clk`` edge that
samples its flit. Writes in quick succession may skip intermediate values,
but the last value written always takes effect and no older value follows a
newer one. A read of a status register returns a value that the core domain
held within the last 10 ring cycles before the read, while both domains are
out of reset. The ring's copies of the status registers keep loading while
the ring domain alone is in reset, so a read in the first ring cycle after
``ring_rst_n`` returns current values. After both domains have been in reset
at once, status reads return zero or the old values until the core domain's
first values after its release have crossed.

Resets
------

Both resets are asserted asynchronously and released through a two-flip-flop
reset synchronizer in their own domain. The clock of a domain must run while
its reset is asserted. A pulse of either reset that spans a rising edge of
its clock resets the whole domain.

``rst_n`` alone resets the whole core domain: command buffers, queues,
reservations, slots, tiles, credits, the drain and the status counters. The
cores, the L2 load channel and the L2 store buffer share this reset, so they
must drop their outstanding commands, reads and store rows with it. Every
ready and every valid output of the core domain falls at the first ``clk``
edge after ``rst_n`` falls, and the readies rise again only after the
release. A command or beat transferred at that edge is dropped. The core
domain then takes the ring's ``CTRL`` value afresh, so each core's command
port opens once that value has arrived, within 48 ``clk`` cycles of the
release of ``rst_n``, or of ``ring_rst_n`` where that is released later. The
ring keeps running, and status reads return the old values for at least 16
``clk`` cycles after the release, and the cleared ones from 20 ``clk``
cycles and 4 ring cycles after it.

``ring_rst_n`` alone resets the ring node: ``CTRL`` returns to 0xF, which is
then sent to the core domain, and flits are dropped as given in section
Configuration ring. The core ports keep running with their current enables
until the new value arrives.

A transfer between the domains that is in flight at either reset either
completes with the value that was held or is dropped, wherever in a cycle
the reset falls, the cycle in which the transfer starts included. A side whose reset has
just ended waits before it writes a holding register (the core side 16
``clk`` cycles, the ring side 2 ``ring_clk`` cycles), so the other side never
loads a value that was not written.

Slice ports
-----------

``mxu_slice`` holds rows ``2i`` and ``2i+1`` of the grid for ``u_slice<i>``,
with two accumulator banks in each of its 16 PEs and two
``sram_64x64_1r1w`` backing memories. All its pins are on the edge that faces
the spine, and every input and output is registered inside the slice.

====================  ===  ==========  =====================================================
Port                  Dir  Width       Meaning
====================  ===  ==========  =====================================================
``clk``               in   1           core clock
``rst_n``             in   1           synchronous reset, driven by a top flip-flop
``op_valid``          in   1           grid operation
``op_mul``            in   1           1 writes the product, 0 adds it
``op_bank``           in   1           bank to update
``op_a``              in   16          A bytes of the slice's two rows (row 2i in 7:0)
``op_b``              in   8*COLUMNS   B bytes, column j in 8j+7:8j
``swap_valid``        in   1           start a four-quarter swap
``swap_bank``         in   1           bank to swap
``swap_spill``        in   1           write the bank's old tile to the backing store
``swap_fill``         in   1           read the new tile, else load zeros
``swap_out_ctx``      in   4           context written (victim)
``swap_in_ctx``       in   4           context read (incoming)
``drain_valid``       in   1           read a row for the drain
``drain_bank``        in   1           bank to read
``drain_row``         in   1           local row, 0 for row 2i
``drain_data``        out  32*COLUMNS  row data, zero when not reading
``scan_en``           in   1           scan shift enable
``scan_in``           in   4           scan chain inputs
``scan_out``          out  4           scan chain outputs
====================  ===  ==========  =====================================================

Slice timing, counted from the cycle p in which the slice's input port
flip-flops take a request (the cycle after the top launches it):

* operation: copies registered in p + 1, products in p + 2, the bank updated
  at the end of p + 3;
* swap: quarter q (q = 0 to 3) of the old bank is read and written to the
  memories at ``{swap_out_ctx, q}`` in cycle p + 1 + q, the same quarter of the
  new tile is read from ``{swap_in_ctx, q}`` in that cycle and written into the
  bank at the end of p + 2 + q, so the bank holds the new tile from p + 6;
* drain: the row is registered in ``drain_data`` at the end of p + 1, and is
  zero in cycles without a request. The top never drains a bank during its
  swap, and such a drain's data are not specified;
* spacing: a swap may start 3 cycles after the last operation on its bank
  and 4 cycles after the previous swap, and an operation on the swapped bank
  may start 3 cycles after the swap, each counted in p;
* reset: a slice reset stops the operations, swaps and drains in flight,
  leaves the contents of the banks and memories unspecified, and registers
  zero in ``drain_data`` from the second cycle of the reset on.

A quarter is 128 bits, rows ``2i`` and ``2i+1`` by columns ``4h`` to ``4h+3``
for quarter ``2r+h`` of row r, stored as 64 bits in each memory. A swap reads
the bank before the same cycle's updates land, which sets the first of the
spacings above.
