Irbis-CHP ports and registers
=============================

The plane faces eight socket link layers, one per port, and a 32-bit
AHB-Lite register bus. Each link port carries three credited channels in
each direction: requests (64 bits), snoop responses (24 bits) and data
(72 bits with a 16-bit sideband ``ctl``). A socket sends its coherent
requests on the request channel. The plane serializes them per line,
forwards each one to the other seven sockets (FWD) and acknowledges it to
the requester (FACK), merges the seven snoop responses into one merged
response for the requester, and moves 64-byte lines between sockets on the
data channels. The values below are those of the package ``chp_pkg``.

All link signals belong to ``core_clk`` (850 MHz). A transfer takes place
on a rising edge at which its ``valid`` is 1. Bit numbering is little
endian, and a reserved field is sent as 0 and ignored on receive.

Top-level ports
---------------

At the top, link port k (0 to 7) has the prefix ``lnk<k>_``. Directions
are those of ``chp_plane``.

.. list-table:: Clocks, resets, interrupt and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ahb_clk``
     - in
     - 1
     - register bus clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - in
     - 1
     - register bus reset, active low, asynchronous assertion
   * - ``irq``
     - out
     - 1
     - error interrupt, ``core_clk`` domain, level
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - holds clock gates open and reset synchronizers released
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs

.. list-table:: Link port k, receive side (socket to plane)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``lnk<k>_rx_req_valid``
     - in
     - 1
     - request transfer
   * - ``lnk<k>_rx_req_data``
     - in
     - 64
     - request message
   * - ``lnk<k>_rx_req_credit``
     - out
     - 1
     - returns one request credit to the socket
   * - ``lnk<k>_rx_rsp_valid``
     - in
     - 1
     - snoop response transfer
   * - ``lnk<k>_rx_rsp_data``
     - in
     - 24
     - snoop response message
   * - ``lnk<k>_rx_rsp_credit``
     - out
     - 1
     - returns one response credit
   * - ``lnk<k>_rx_dat_valid``
     - in
     - 1
     - data beat transfer
   * - ``lnk<k>_rx_dat_data``
     - in
     - 72
     - beat and byte parity
   * - ``lnk<k>_rx_dat_ctl``
     - in
     - 16
     - beat sideband
   * - ``lnk<k>_rx_dat_credit``
     - out
     - 1
     - returns one data credit (one beat)

.. list-table:: Link port k, transmit side (plane to socket) and status
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``lnk<k>_tx_req_valid``
     - out
     - 1
     - FWD or FACK transfer
   * - ``lnk<k>_tx_req_data``
     - out
     - 64
     - FWD or FACK message
   * - ``lnk<k>_tx_req_credit``
     - in
     - 1
     - the socket returns one request credit
   * - ``lnk<k>_tx_rsp_valid``
     - out
     - 1
     - merged or error response transfer
   * - ``lnk<k>_tx_rsp_data``
     - out
     - 24
     - response message
   * - ``lnk<k>_tx_rsp_credit``
     - in
     - 1
     - the socket returns one response credit
   * - ``lnk<k>_tx_dat_valid``
     - out
     - 1
     - data beat transfer
   * - ``lnk<k>_tx_dat_data``
     - out
     - 72
     - beat and byte parity
   * - ``lnk<k>_tx_dat_ctl``
     - out
     - 16
     - beat sideband
   * - ``lnk<k>_tx_dat_credit``
     - in
     - 1
     - the socket returns one data credit (one beat)
   * - ``lnk<k>_ready``
     - out
     - 1
     - 1 when the port's logic is out of reset

.. list-table:: AHB-Lite register port (``ahb_clk`` domain)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address, bits [11:2] select the register
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - low during wait states
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Link messages
-------------

Request, receive
~~~~~~~~~~~~~~~~

.. list-table:: ``rx_req_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:0]
     - line address (64-byte lines)
   * - [47:40]
     - requester tag
   * - [51:48]
     - opcode: 1 RDS (read shared), 2 RDO (read for ownership), 3 WB
       (writeback of an owned line). Every other value is undefined.
   * - [63:52]
     - reserved

FWD and FACK, transmit
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``tx_req_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:0]
     - line address
   * - [47:40]
     - requester tag
   * - [51:48]
     - opcode as received (1, 2 or 3)
   * - [54:52]
     - requester port
   * - [60:55]
     - transaction number
   * - [61]
     - 1 for a FACK (to the requester), 0 for a FWD (to each other socket)
   * - [63:62]
     - 0

Snoop response, receive
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``rx_rsp_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [5:0]
     - transaction number, copied from the FWD
   * - [8:6]
     - state the socket held: 0 I, 1 S, 2 E, 3 O, 4 M. Codes 5 to 7 are
       illegal.
   * - [9]
     - data flag: this socket will send the line's data to the requester
   * - [23:10]
     - reserved

Response, transmit
~~~~~~~~~~~~~~~~~~

The response channel carries the merged response of a transaction and the
error response to an undefined opcode.

.. list-table:: ``tx_rsp_data``
   :header-rows: 1
   :widths: 15 45 40

   * - Bits
     - Merged response
     - Error response
   * - [7:0]
     - requester tag
     - tag of the rejected request
   * - [10:8]
     - strongest legal state of the seven responses (M, O, E, S, I in
       that order); codes 5 to 7 are left out, and I when none is legal
     - 0
   * - [18:11]
     - data-sender mask, bit p set when socket p flagged data
     - 0
   * - [19]
     - 1 when the responses form an illegal combination
     - 0
   * - [20]
     - 0
     - 1
   * - [23:21]
     - 0
     - 0

Data
~~~~

``dat_data[63:0]`` holds one 8-byte beat, and ``dat_data[64+i]`` is the
even parity of byte i (the XOR of ``dat_data[8*i+7:8*i]``). A line is
eight beats, 32 bytes of critical half (bytes 0 to 31) and 32 bytes of
second half.

.. list-table:: ``dat_ctl``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [2:0]
     - port: the destination on receive, the source on transmit
   * - [3]
     - kind: 0 read return, 1 writeback
   * - [11:4]
     - tag: the requester's for a read return, the writer's for a
       writeback
   * - [12]
     - half: 0 critical, 1 second
   * - [14:13]
     - beat within the half (0 to 3)
   * - [15]
     - cancel: set on a writeback whose writer lost ownership before the
       WB's FACK (the home discards the line); 0 on read returns

On receive, a socket sends a line as eight beats on consecutive cycles,
the critical half first and the beats of each half in order. It starts a
line only while it holds at least 8 data credits. The plane takes port,
kind, tag and cancel from the first beat of the line. The destination can
be any port, the source's own included.

On transmit, a line leaves as two halves of four beats on consecutive
cycles. Halves of different lines can interleave. The ``ctl`` of each beat
carries the source port, kind, tag and cancel as received, with half and
beat giving the beat's place. The plane starts a half only while it holds
at least 4 transmit data credits.

Parity is checked on every received beat. A beat that fails is counted as
one parity error and leaves with each parity bit the inverse of its byte's
even parity. Beat data
is never changed.

Credits and capacities
----------------------

A credit signal returns one credit at each rising edge at which it is 1.
A sender sends
only while it holds a credit and spends one per message, or one per beat
on the data channel.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - Receive capacity (plane grants)
     - Transmit credits (socket grants)
   * - request
     - 16 (``RX_REQ_CAPACITY``)
     - up to 63
   * - response
     - 8 (``RX_RSP_CAPACITY``)
     - up to 63
   * - data
     - 256 beats, 32 lines (``RX_DAT_CAPACITY``)
     - up to 511 beats

Credits are returned as space frees, at a time the RTL chooses, with one
exception. The request credit of an undefined opcode is returned only after
its error response has left the port.

Ready and resets
----------------

``lnk<k>_ready`` is 0 while the port's logic is in reset and rises in the
cycle after the port's own registered reset is released. All eight ports
and the top enter and leave reset on the same edge, so the eight ready
outputs rise in the same cycle. While ready is 0 the port returns no
credit, drives no valid, and ignores every input valid and credit. From
the first cycle in which ready is 1 it accepts credits from the socket.
It then returns its full receive capacity as credit pulses, at most one
per cycle on each channel, starting no earlier than that cycle. Its
transmit credit counts start at 0.

The link layer must clear its own credit counts while ready is 0, and on
any low on ready it abandons every outstanding request, snoop and partly
sent line and sends nothing that belongs to them afterwards.

Both clocks must run while their resets are low, and a low pulse of any
length is a full reset of its domain. The core logic, ``lnk<k>_ready`` and
every link output take the core reset on the fifth ``core_clk`` edge after
``core_rst_n`` falls. The bus side takes the AHB reset by the third
``ahb_clk`` edge after ``ahb_rst_n`` falls. Until then ready and the
link outputs go on as before, and ``ahb_hreadyout`` is 1 from the fall
of ``ahb_rst_n``.

A core reset alone (``core_rst_n``) returns all core state to its reset
value, except the AHB handshake's address, data and error-flag registers,
which have none. Registers take their defaults, every transaction, waiter, buffer
and credit is dropped, the counters and error log clear, and ready falls.
While the core domain is in reset, every AHB access ends with ERROR and
has no effect.

An AHB reset alone (``ahb_rst_n``) resets only the bus side. The core
keeps running, traffic goes on and every register keeps its value. An
access in progress when the reset is asserted can take effect in the core
or not. The bus side leaves reset on the fourth rising edge of
``ahb_clk`` after ``ahb_rst_n`` rises (two synchronizer and two common
stages). The first transfer that it can take is sampled on the fifth
edge, and it waits for the handshake of any earlier access to finish
before it starts. A transfer presented earlier is ignored and gets a
zero-wait OKAY, and a read returns 0.

The core side has the same synchronizer. The core logic, in the top and
in the partitions alike, leaves reset a fixed number of ``core_clk`` edges
after ``core_rst_n`` rises (the four synchronizer stages and the
registered distribution), and link traffic is timed from ready. An AHB
access whose address phase is 6 or more ``ahb_clk`` cycles after
``core_rst_n`` rises completes normally. An earlier one can still end
with ERROR.

Transactions
------------

The coherent opcodes are RDS, RDO and WB. A request with any other opcode
is answered by its port with an error response carrying its tag and is
logged as an opcode error. Coherent requests follow these rules.

1. The plane admits at most one coherent request per cycle. Requests from
   one port are admitted in the order in which they arrived on its link.
2. Requests to one line address (all 40 bits) are serialized in admission
   order. A request that finds its line active becomes a waiter and is
   broadcast only after every earlier transaction to the line has
   completed.
3. Each transaction has a number below ``TABLE_DEPTH`` (32). It sends one
   FACK to the requester and one FWD to each of the seven other ports. A
   woken waiter takes the number of the transaction that woke it. The
   number given to a new allocation is any free one.
4. Each of the seven other sockets must answer a FWD with exactly one
   snoop response carrying its number. The port accepts it in any cycle
   after the one in which the FWD was on its pins. A response in that
   cycle or earlier is idle.
5. When all seven responses are in, the merged response goes to the
   requester. It leaves its port in a later cycle than the transaction's
   FACK.
6. A transaction is complete when all seven responses are in and the
   requester's port has sent both its FACK and its merged response. Only
   then is its number reused or handed to the oldest waiter.

The merge flags an illegal combination when two or more of the seven
responses are E, O or M, when an M or E stands beside an S, or when any
state code is 5 to 7. The merged response is still sent, with the illegal
bit set and the strongest legal state, and an illegal error is logged with
the transaction number and the requester port.

A snoop response is idle when its number is ``TABLE_DEPTH`` or above, or
when its port does not expect it: no FWD was sent, the socket has already
answered, or the socket is the requester. An idle response is dropped and
logged with its port and number, and its credit is returned. It changes
no transaction.

The plane moves data by ``ctl`` alone. It neither checks that a data
sender matches a response nor looks at kind, tag or cancel, which pass
through unchanged. Lines from one source to one destination leave that
destination in their order of arrival at the source, counted separately
for critical halves and for second halves.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one line arrive in one cycle at two ports
     - They are admitted in different cycles, in an order that is free.
       The first allocates and is broadcast. The second becomes its
       waiter, so every socket sees the FACK or FWD of the first before
       that of the second.
   * - Back-to-back requests to one line (admitted in consecutive cycles)
     - The table search and allocation close in one cycle, so the second
       request sees the entry made by the first and becomes its waiter.
   * - A request to a line whose entry completes in the same cycle, with
       no waiters
     - The request takes over the entry. It is broadcast at once with the
       same transaction number, as a new request (counted in
       ``CNT_REQUESTS``, not in ``CNT_WAITERS``).
   * - The same, with waiters
     - The head waiter is woken and inherits the number. The new request
       joins the tail, and with exactly one waiter it becomes the whole
       list. Requests that arrive while a wake is in flight also join the
       tail.
   * - Several waiters on one line, from several ports
     - They are woken one at a time in admission order, each only after
       the transaction before it has completed.
   * - Table full (``TABLE_DEPTH`` entries active)
     - A request that misses waits in the serializer and admission stops
       until an entry frees. Whether a request that hits is pended at once
       or waits as well is free. Nothing is lost, and each port's order is
       kept. Back pressure reaches the link through the request credits.
   * - Pended-request store full (64 slots of one port)
     - Every coherent request holds a slot from its arrival until it is
       broadcast, so a port holds at most 64, its request queue included,
       and it returns a request credit only while a slot is free for it.
       The port takes no further coherent request from its request queue
       until a slot frees, and withholds request credits. Whether an
       undefined opcode queued behind is answered earlier is free.
   * - A link write and a wake read to one slot in one cycle
     - The link write is applied first, so the wake returns the new next
       pointer.
   * - Several snoop responses to one transaction in one cycle
     - All are taken. The merged response does not depend on their order,
       and it is sent once.
   * - A response for an idle or out-of-range number
     - Dropped and logged as an idle response (see above).
   * - Several completions (done) in one cycle
     - Transactions complete one per cycle, in an order that is free. None
       is lost.
   * - Two lines from different sources to one destination
     - Both are delivered whole. Their order is free.
   * - Lines from one source to different destinations
     - Their order is free.
   * - A read return and a writeback with the same source port and tag
     - The kind bit tells them apart. Both are delivered, in their order
       of arrival at the source.
   * - Memory data from the home and copyback data from an owner for one
       read
     - Both lines are delivered, in a free order, and neither is an error.
       The merged response's data mask names the sockets that send data,
       and the requester resolves them.
   * - FACK and FWD at one socket
     - For transactions of one line, the FACK or FWD of an earlier
       transaction leaves before that of a later one. Across lines the
       order is free.
   * - Egress halves from several sources
     - The critical half of a line leaves before its second half, and the
       per-source order above holds. A second half that is complete in the
       egress buffer, with its critical half sent, is passed by at most
       ``LIMIT`` critical halves (a value of 0 acts as 1). The choice
       among sources, and the effect of ``WEIGHTS``, is free.
   * - Merged and error responses at one socket
     - Their order is free.
   * - Several errors in one cycle
     - Every class bit is set, each error is counted, and ``ERR_LOG``
       takes the lowest class and then the lowest port.
   * - AHB access while the core domain is in reset
     - ERROR, with no effect.
   * - First link transfers after a core reset
     - Credits from the socket count from the first cycle in which ready
       is 1. A request, response or line is taken as soon as the socket
       holds a credit for it.
   * - AHB access in progress when the core domain enters reset
     - It ends with ERROR, or with OKAY if the core finished it before its
       reset. A read that ends OKAY returns the value read before the
       reset.
   * - Register write and an event in the same cycle
     - A new error in the same cycle as a W1C clear of its bit wins, so
       the bit stays set. A counter event in the same cycle as a
       ``CLEAR`` write is lost, so the counter reads 0 afterwards.

Registers
---------

Registers are 32-bit words at ``ahb_haddr[11:2]``. Reserved bits read 0.
Writes to read-only registers and to unmapped offsets are ignored, and
unmapped offsets read 0, all with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 13 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43485001
     -
   * - 0x004
     - ``LIMIT``
     - RW
     - 0x4
     - [3:0] second-half limit
   * - 0x008
     - ``WEIGHTS``
     - RW
     - 0x11111111
     - [4p+3:4p] egress weight of source port p (0 acts as 1)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0xF
     - [3:0] interrupt enable per error class
   * - 0x010
     - ``ERR_STATUS``
     - W1C
     - 0
     - sticky: [0] parity, [1] opcode, [2] idle response, [3] illegal
   * - 0x014
     - ``ERR_LOG``
     - RO
     - 0
     - first error since ``ERR_STATUS`` was last zero: [1:0] class (0
       parity, 1 opcode, 2 idle response, 3 illegal), [4:2] port, [10:5]
       transaction number (idle response and illegal, else 0), [31] valid
   * - 0x020
     - ``CNT_REQUESTS``
     - RO
     - 0
     - coherent requests that allocate or take over an entry (not waiters
       or wakes)
   * - 0x024
     - ``CNT_WAITERS``
     - RO
     - 0
     - requests pended as waiters
   * - 0x028
     - ``CNT_LINES``
     - RO
     - 0
     - lines granted through the crossbar
   * - 0x02C
     - ``CNT_ERRORS``
     - RO
     - 0
     - errors of all classes, each counted
   * - 0x030
     - ``OCCUPANCY``
     - RO
     - 0
     - [6:0] active entries, [14:8] peak since reset or ``CLEAR``
   * - 0x034
     - ``CLEAR``
     - WO
     - reads 0
     - writing 1 to bit 0 clears the four counters and the peak

The port of an error is the port that received the failing beat, the
undefined opcode or the idle response, and for an illegal combination the
requester port. ``ERR_LOG`` is cleared when a write leaves ``ERR_STATUS``
at zero. When such a write meets a new error in the same cycle, the bit of
the new error stays set and ``ERR_LOG`` records that error. ``irq`` is the
registered OR of ``ERR_STATUS & IRQ_ENABLE``. The counters are 32 bits and
wrap. ``CLEAR`` sets the peak to 0, and it follows the occupancy again
from the next cycle. ``LIMIT`` and ``WEIGHTS`` reach the ports a few
cycles after the write. Arbitration while they change is free.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. IDLE and BUSY get a zero-wait OKAY. Only word
transfers (``ahb_hsize`` = 2) are accepted, and ``ahb_haddr[1:0]`` is
ignored. Any other size ends with ERROR and has no effect. ERROR is the
usual two-cycle response.

Every register access crosses to the core domain through a four-phase
handshake, so ``ahb_hreadyout`` is low for several cycles, depending on
the phase between the two clocks. An access ends within 10 ``ahb_clk``
cycles of its address phase, including the wait for the previous
handshake to return to zero. An access caught by a core reset ends within
12 ``ahb_clk`` cycles of ``core_rst_n`` rising. After a core reset, the
core holds its read data and error flag for three ``ahb_clk`` periods
before it answers a request that is still high. It answers such a request
with an error flag and no register effect, and the bus side returns
ERROR.

Partition ports facing the top
------------------------------

``chp_port`` has the link ports of one port without the number
(``lnk_``), ``core_clk``, ``core_rst_n`` (registered by the top, active
low, synchronous), four scan chains, and the ports below. Every output is
driven by a flop and every input goes straight into a flop, with at most
a buffer between. A signal launched by the partition at edge t is
captured in the top at edge t+1, and the same holds in the other
direction. The budgets are in the partition budgets document.

.. list-table:: Request offer and commands
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_valid``
     - out
     - 1
     - coherent request offered, spends one offer credit
   * - ``req_opcode``
     - out
     - 2
     - 1 RDS, 2 RDO, 3 WB
   * - ``req_tag``
     - out
     - 8
     -
   * - ``req_addr``
     - out
     - 40
     -
   * - ``req_slot``
     - out
     - 6
     - store slot that holds the request
   * - ``req_credit``
     - in
     - 1
     - returns one offer credit; 4 (``TOP_REQ_CREDITS``) after reset
   * - ``cmd_req_valid``
     - in
     - 1
     - outcome of an offered request, in offer order
   * - ``cmd_req_pend``
     - in
     - 1
     - 1 pended as a waiter (slot kept), 0 allocated (slot freed)
   * - ``cmd_req_slot``
     - in
     - 6
     -
   * - ``cmd_link_valid``
     - in
     - 1
     - write the next pointer of a slot
   * - ``cmd_link_slot``
     - in
     - 6
     - slot of the old tail
   * - ``cmd_link_port``
     - in
     - 3
     - port of the next waiter
   * - ``cmd_link_next``
     - in
     - 6
     - slot of the next waiter
   * - ``cmd_wake_valid``
     - in
     - 1
     - read a slot's request and next pointer, then free the slot
   * - ``cmd_wake_slot``
     - in
     - 6
     -
   * - ``cmd_wake_txn``
     - in
     - 6
     - returned on ``wake_txn``
   * - ``wake_valid``
     - out
     - 1
     - woken request
   * - ``wake_txn``
     - out
     - 6
     -
   * - ``wake_opcode``
     - out
     - 2
     -
   * - ``wake_tag``
     - out
     - 8
     -
   * - ``wake_addr``
     - out
     - 40
     -
   * - ``wake_next_valid``
     - out
     - 1
     - 0 when no successor was recorded
   * - ``wake_next_port``
     - out
     - 3
     -
   * - ``wake_next_slot``
     - out
     - 6
     -

.. list-table:: Broadcast, responses and completion
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``fwd_valid``
     - in
     - 1
     - one FWD or FACK per cycle into the port's in-order request queue
   * - ``fwd_fack``
     - in
     - 1
     - 1 for a FACK (this port is the requester)
   * - ``fwd_txn``
     - in
     - 6
     -
   * - ``fwd_opcode``
     - in
     - 2
     -
   * - ``fwd_src_port``
     - in
     - 3
     - requester port
   * - ``fwd_tag``
     - in
     - 8
     -
   * - ``fwd_addr``
     - in
     - 40
     -
   * - ``srsp_valid``
     - out
     - 1
     - checked snoop response
   * - ``srsp_txn``
     - out
     - 6
     -
   * - ``srsp_state``
     - out
     - 3
     - as received, codes 5 to 7 included
   * - ``srsp_data``
     - out
     - 1
     -
   * - ``mrsp_valid``
     - in
     - 1
     - merged response for this port's requester
   * - ``mrsp_txn``
     - in
     - 6
     -
   * - ``mrsp_state``
     - in
     - 3
     -
   * - ``mrsp_data_ports``
     - in
     - 8
     -
   * - ``mrsp_illegal``
     - in
     - 1
     -
   * - ``done_valid``
     - out
     - 1
     - the port has sent both FACK and merged response of ``done_txn``
   * - ``done_txn``
     - out
     - 6
     -

.. list-table:: Crossbar, settings and status
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``xin_req``
     - out
     - 8
     - bit d: the oldest line for destination d is whole in the ingress
       buffer
   * - ``xin_grant_valid``
     - in
     - 1
     - send the oldest line for ``xin_grant_dest``
   * - ``xin_grant_dest``
     - in
     - 3
     -
   * - ``xin_valid``
     - out
     - 1
     - beat to the crossbar
   * - ``xin_data``
     - out
     - 64
     -
   * - ``xin_perr``
     - out
     - 1
     - the beat failed parity on receive
   * - ``xin_ctl``
     - out
     - 16
     - ``ctl`` as received (port field is the destination)
   * - ``xout_valid``
     - in
     - 1
     - beat from the crossbar
   * - ``xout_data``
     - in
     - 64
     -
   * - ``xout_perr``
     - in
     - 1
     -
   * - ``xout_ctl``
     - in
     - 16
     - port field replaced by the source port
   * - ``xout_credit``
     - out
     - 1
     - returns one egress line slot; 32 (``EGRESS_LINES``) after reset
   * - ``cfg_weight``
     - in
     - 32
     - ``WEIGHTS``
   * - ``cfg_limit``
     - in
     - 4
     - ``LIMIT``
   * - ``sts_err_parity``
     - out
     - 1
     - pulse per received beat that failed parity
   * - ``sts_err_opcode``
     - out
     - 1
     - pulse per undefined opcode
   * - ``sts_err_idle``
     - out
     - 1
     - pulse per idle response dropped
   * - ``sts_err_txn``
     - out
     - 6
     - number of the dropped response, with ``sts_err_idle``
   * - ``sts_line_rx``
     - out
     - 1
     - pulse per line received whole
   * - ``sts_req_rx``
     - out
     - 1
     - pulse per coherent request taken from the link

The grant-to-data latency is fixed at 3 cycles (``XIN_LATENCY``). A grant
captured by the partition's input flop at edge t gives the first beat from
its output flop at edge t+3, and the other seven beats follow on
consecutive cycles, so back-to-back grants give back-to-back lines. The
port accepts ``cmd_req``, ``cmd_link`` and ``cmd_wake`` in one cycle and
applies them in that order. The latency from ``cmd_wake_valid`` to
``wake_valid`` is fixed and the same at every port, because the top takes
the eight ``wake_`` buses through one AND-OR gated by ``wake_valid``. The FWD, FACK and merged-response paths
need no back pressure, since a number is reused only after every port has
finished with it. The response queue holds ``TABLE_DEPTH`` merged
responses plus one error response per request credit.

Latency and throughput
----------------------

Latency is counted between rising edges. Cycle 0 is the edge at which the
plane samples the input valid, and the latency is the number of the edge
at which the socket samples the output valid. Both figures are measured
without contention: one request in flight, its line idle, and every
transmit credit available.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path
     - From, to
     - Limit
     - Plan
   * - request to FWD
     - ``lnk<A>_rx_req_valid`` to ``lnk<B>_tx_req_valid``, every B other
       than A
     - 9
     - 7
   * - last snoop response to merged response
     - the last of the seven ``rx_rsp_valid`` to the requester's
       ``tx_rsp_valid``
     - 7
     - 6

The plane admits one coherent request per cycle when requests go to
distinct lines and the sockets answer within the table's turnaround. It
moves a 64-byte line per port in eight cycles, on all ports at once.

The testbench prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE line_cycles``
     - cycles of the measuring window divided by the lines sent on one
       port's ``tx_dat``, the worst port, with every port sending and
       receiving lines at once
     - at most 8.0
   * - ``FIGURE request_cycles``
     - cycles of the window divided by the FACKs sent in it, with every
       port offering requests to distinct lines and sockets answering 8
       cycles after each FWD
     - at most 1.0
   * - ``FIGURE peak_occupancy``
     - ``OCCUPANCY`` peak read after the workload window
     -
   * - ``FIGURE snoop_latency_cycles``
     - worst request-to-FWD latency, uncontended run only
     - at most 9
   * - ``FIGURE response_latency_cycles``
     - worst last-response-to-merged-response latency, uncontended run
       only
     - at most 7
   * - ``FIGURE slow_request_cycles``
     - as ``request_cycles``, with sockets answering 24 cycles after
       each FWD
     - none, expected above 1.0
