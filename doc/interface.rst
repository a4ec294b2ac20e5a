Vaquita-DSU interface
=====================

Vaquita-DSU is seen by its four cores through one request port and one result
port each, and by software through a register port. This page gives what is
seen at those ports and in the registers, in enough detail to verify the block
from them. Sizes and timing budgets are in the specification (``spec.rst``).

Ports of ``vaquita_dsu``
------------------------

``<n>`` is the core number, 0 to 3.

=====================  ====  =====  ===========  =============================================
Port                   Dir   Width  Clock        Meaning
=====================  ====  =====  ===========  =============================================
``clk``                in    1                   core clock, 900 MHz
``rst_n``              in    1      ``clk``      core-domain reset, active low
``req<n>_valid``       in    1      ``clk``      core n offers a request
``req<n>_data``        in    146    ``clk``      request word
``req<n>_ready``       out   1      ``clk``      the block takes the request at this edge
``res<n>_valid``       out   1      ``clk``      a result for core n is offered
``res<n>_data``        out   80     ``clk``      result word
``res<n>_ready``       in    1      ``clk``      core n takes the result at this edge
``cfg_clk``            in    1                   register clock, 250 MHz, asynchronous to ``clk``
``cfg_rst_n``          in    1      ``cfg_clk``  register-domain reset, active low
``cfg_req``            in    1      ``cfg_clk``  register access requested
``cfg_we``             in    1      ``cfg_clk``  1 for a write, 0 for a read
``cfg_addr``           in    8      ``cfg_clk``  byte address
``cfg_wdata``          in    32     ``cfg_clk``  write data
``cfg_ack``            out   1      ``cfg_clk``  the access completes at this edge
``cfg_rdata``          out   32     ``cfg_clk``  read data, valid with ``cfg_ack``
``scan_en``            in    1                   scan shift enable, 0 in functional mode
``scan_in``            in    5                   scan chain inputs
``scan_out``           out   5                   scan chain outputs
=====================  ====  =====  ===========  =============================================

Every input is sampled and every output changes on the rising edge of its
clock. ``req<n>_ready``, ``res<n>_valid``, ``res<n>_data``, ``cfg_ack`` and
``cfg_rdata`` come straight from registers.

Request word
~~~~~~~~~~~~

=========  ======  ====================================================
Bits       Field   Values
=========  ======  ====================================================
63:0       a       dividend or radicand
127:64     b       divisor; ignored by square root
129:128    op      0 divide, 1 square root, 2 and 3 reserved
131:130    fmt     0 binary32, 1 binary64, 2 binary16, 3 reserved
134:132    rm      0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM, 5 to 7 reserved
145:135    tag     any value, returned with the result
=========  ======  ====================================================

Result word
~~~~~~~~~~~

=========  ======  ====================================================
Bits       Field   Values
=========  ======  ====================================================
63:0       value   the result, NaN-boxed for binary32 and binary16
68:64      fflags  NV (bit 68), DZ, OF, UF, NX (bit 64)
79:69      tag     the request's tag
=========  ======  ====================================================

Request and result ports
------------------------

Both ports are valid/ready ports. A transfer takes place at each rising edge of
``clk`` at which valid and ready are both 1. The sender holds valid and the data
steady from the cycle in which it raises valid until the transfer. ``req<n>_ready``
may rise and fall without a request waiting, and the core must not wait for it
before raising ``req<n>_valid``. While ``res<n>_valid`` is 0, ``res<n>_data``
holds the word that was last offered on the port. It is undefined before the
first result after power-up, and from a core-domain reset until the next result.

A core can send one request a cycle. Results for a core come back in the order
of its requests, one a cycle at most, whatever their formats and operations.
Each request gives exactly one result. The ports of different cores are
independent. Backpressure on one core's result port stalls only that core,
once its 128 reorder slots are taken.

A core is not accepted into the block while it has 128 elements in flight,
counting those whose results wait in its output queue.

Requests that meet
~~~~~~~~~~~~~~~~~~

Several requests can meet on one resource inside the block. None of them is
visible at the ports except as latency.

- Requests from different cores in one cycle are all taken, each into its own
  core's queue. Up to two elements a cycle are issued to the tiles, and the
  weighted round robin decides which cores go first (see ``ISSUE_SHARE``).
- Two tiles can finish elements of one core in the same cycle. One is written
  into the core's reorder buffer in that cycle and the other waits a cycle in
  its return register. Results still leave the block in request order.
- A core's results wait in its reorder buffer behind any earlier element that
  is still being computed, so a short element (binary16, or a special operand)
  never overtakes a long one at the port.

Latency
~~~~~~~

With no other traffic, a binary64 element takes 42 cycles from the edge at
which its request is taken to the first edge at which its result is offered on
``res<n>_valid``, against the specification's limit of 44. So does every
element of one core that sends computed binary64 requests back to back while
the other cores are idle. Binary32 and binary16 elements take 14 and 21 cycles
fewer. Elements with special operands or reserved codes (see Arithmetic) skip
the engines and the rounder and take 31 cycles fewer than a computed binary64
element. Such an element can therefore finish before an earlier computed
element, and then waits in the reorder buffer.

A lone core at one request a cycle needs every reorder write and every drain
cycle of its core. With special operands mixed into its stream, two of the
core's results can return in one cycle, and later elements of the stream can
then take longer. One of the two waits a cycle, and because the port drains
one result a cycle, the elements behind it do not make that cycle up.

Arithmetic
----------

Results are those of IEEE 754-2019 division and square root, correctly rounded
in the request's rounding mode, with the RISC-V conventions below.

- Subnormal operands and results are computed exactly, never flushed.
- Tininess is detected after rounding. UF is raised for a tiny result only if it
  is also inexact.
- Every NaN result is the canonical NaN of the format: ``0x7FF8000000000000``,
  ``0x7FC00000`` or ``0x7E00``, with the bits above a narrow value all ones.
- NV is raised for a signaling NaN operand, 0/0, inf/inf and the square root
  of a number below zero (including minus infinity, but not -0). A quiet NaN
  operand gives the canonical NaN with no flag.
- DZ is raised for a finite nonzero number divided by zero. The result is an
  infinity with the XOR of the signs.
- The square root of -0 is -0, and of +inf is +inf.
- Overflow follows the rounding mode: RNE and RMM give infinity; RTZ gives the
  largest finite number; RDN gives infinity for negative results and the
  largest finite number for positive ones; RUP the reverse. OF and NX are raised.
- A binary32 or binary16 operand whose upper bits (63:32 or 63:16) are not all
  ones is read as the canonical NaN of its format. Square root ignores ``b``
  completely, so a badly boxed ``b`` does not affect it.
- An element with a reserved op, fmt or rm gives the binary64 canonical NaN
  ``0x7FF8000000000000`` with NV only, in order, and its tag.

Examples (RNE unless stated):

================================  ==================================  =======
Request                           Value                               fflags
================================  ==================================  =======
binary32 1.0 / 3.0                ``0xFFFFFFFF3EAAAAAB``              NX
binary64 1.0 / 0.0                ``0x7FF0000000000000``              DZ
binary64 0.0 / 0.0                ``0x7FF8000000000000``              NV
binary64 sqrt(-1.0)               ``0x7FF8000000000000``              NV
binary64 sqrt(-0.0)               ``0x8000000000000000``              none
binary16 sqrt(2.0)                ``0xFFFFFFFFFFFF3DA8``              NX
binary64 max / 0.5, RTZ           ``0x7FEFFFFFFFFFFFFF``              OF, NX
binary32, a = 0x3F800000 unboxed  ``0xFFFFFFFF7FC00000``              none
op = 2                            ``0x7FF8000000000000``              NV
================================  ==================================  =======

Register port
-------------

One access completes at each rising edge of ``cfg_clk`` at which ``cfg_req``
and ``cfg_ack`` are both 1. The master holds ``cfg_req``, ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` steady until then. ``cfg_ack`` rises at the
first ``cfg_clk`` edge that samples ``cfg_req`` at 1 after the previous access,
and is 1 for one cycle, so every access takes two cycles. A master that keeps
``cfg_req`` at 1 presents its next access in the cycle after the ack.
A write takes effect in the register at the edge that raises ``cfg_ack``.
``cfg_rdata`` is valid in the cycle in which ``cfg_ack`` is 1 and is 0 in other
cycles and after a write.

Addresses are byte addresses. An address that is not in the table below reads
as 0, ignores writes and is still acknowledged.

=========  ===============  ======  ===========  ===========================================
Address    Register         Access  Reset        Fields
=========  ===============  ======  ===========  ===========================================
``0x00``   ``ID``           RO      0xD5A1040C   31:16 0xD5A1, 15:8 engines per tile, 7:0 tiles
``0x04``   ``TILE_ENABLE``  RW      0x00000FFF   11:0 one bit a tile, 1 enabled
``0x08``   ``ISSUE_SHARE``  RW      0x00001111   4 bits a core, core 0 in 3:0 to core 3 in 15:12; 16 ``SINGLE_ISSUE``
``0x0C``   ``STATUS``       RO      see below    0 core domain running, 1 update pending
``0x10``   ``TILE_BUSY``    RO      0x00000FFF   11:0 one bit a tile, 1 while the tile holds an element
=========  ===============  ======  ===========  ===========================================

``TILE_BUSY`` exists from release 1.2, which adds it to the routed top of
release 1.1 by a functional ECO. In release 1.1 address ``0x10`` is unmapped
and reads as 0.

``ISSUE_SHARE`` bit 16, ``SINGLE_ISSUE``, exists from release 1.4 in the 1 GHz
grade only, which adds it to the grade's routed top of release 1.3 by a
metal-only ECO. In releases 1.0 to 1.3, and in every release of the 900 MHz
line, bit 16 reads 0 and ignores writes. Software finds the field by writing
it at 1 and reading it back.

Bits that the table does not name read as 0 and ignore writes.

``TILE_ENABLE``
  A tile whose bit is 0 receives no new elements. Elements that it already
  holds complete and return normally, so disabling a tile never loses or
  delays a result beyond its own computation. With every tile disabled no
  element is issued, and requests wait in the block until a tile is enabled.

``ISSUE_SHARE``
  Each core's weight in the issue scheduler, 1 to 15. A written 0 is stored and
  read back as 1. In each round a core with waiting elements is given up to its
  weight in issue turns, and the round starts again once no core with a
  waiting element has a turn left. Each cycle the scheduler picks up to two
  cores with turns left, in a rotation that starts after the core issued last
  (the second pick when two are issued). When the first pick takes the
  round's last turn (it is the only core in the round with a waiting element,
  and it has one turn left), the second pick opens the next round. It is the
  first of the other cores with a waiting element in the rotation, the turns
  of every core are reloaded from its share in that cycle, and the second
  pick's issue counts against the new round. Each core keeps its share of the
  turns.

  With equal shares and every core waiting, the cores are issued in turn, two
  a cycle while both halves of the tile array have an enabled tile with a free
  entry, so each core is issued once in every two cycles. Any two or more
  cores that keep binary64 elements waiting at equal shares get about the
  full rate of the engines between them (*Vaquita-DSU specification*, section
  Throughput). A core issues at most one element a cycle, so with unequal
  shares a core with a larger share can be left alone in the round, issuing
  one element a cycle, and the shares' proportions can then hold the rate
  lower. A pick goes to the other half when one half has no enabled tile with
  a free entry, and only the first pick is issued in that cycle.

  Bit 16, ``SINGLE_ISSUE`` (reset 0), caps the issue rate for power. While the
  core domain uses it at 1, only the first pick of the round robin issues and
  the second pick stays in its queue, so at most one element is issued a
  cycle. Shares, rounds and the rotation are unchanged, and a lone pick still
  takes the two halves of the tile array in turn, so each core keeps its share
  of the issue turns. A sustained binary64 workload then returns at most 1.0
  results a cycle, against 1.655 with the bit at 0. The bit is part of the
  settings word, so it crosses to the core domain as the shares do and
  ``STATUS`` bit 1 covers a write to it.

``STATUS``
  Bit 0 is 1 when the request ports are open: the core domain is out of reset,
  has loaded its settings and has waited its eight cycles. It is seen through a
  synchronizer, so it follows the core domain by a few ``cfg_clk`` cycles.
  Bit 1 is 1 from a write to ``TILE_ENABLE`` or ``ISSUE_SHARE`` until that
  value is in use in the core domain. If the core domain is reset in that
  time, bit 1 can fall before the value is loaded, but the request ports then
  stay closed until it is, so no element is issued under older settings.

  After a register-domain reset, a read whose word is loaded at the first or
  second ``cfg_clk`` edge after release returns bit 0 at 0, even while the
  core domain runs. Bit 1 stays 0 while the reset values cross, and they are
  in use within three ``cfg_clk`` cycles after release.

``TILE_BUSY``
  Bit t is 1 while tile t holds an element: from the cycle after an element is
  issued to it until the cycle after its last element has been returned to the
  top and its credit given back (the credit count is 8 again). The core domain
  registers ``credit != 8`` for each tile every cycle, and each bit crosses to
  the register domain through a two-stage synchronizer of its own. A read
  therefore shows each tile as it was one core cycle and two to three
  ``cfg_clk`` cycles before the access, and the twelve bits may come from
  different core cycles. The order between a read and an element's issue or
  return that falls within that lag is free.

Settings crossing
~~~~~~~~~~~~~~~~~

``TILE_ENABLE`` and ``ISSUE_SHARE`` live in the register domain. The core
domain holds a copy that the register domain refreshes continuously by a
four-phase handshake through two-stage synchronizers. While the core domain
runs, a written value is in use, and ``STATUS`` bit 1 has fallen, at most 15
``cfg_clk`` cycles (60 ns) after the edge that raises ``cfg_ack`` for the
write. This covers two round trips, because the transfer under way at the
write may hold the old value. Elements scheduled before the new value is in
use get the old one, so the order between a write and elements issued in that
interval is free. Software that must know a tile is idle of new work polls
``STATUS`` bit 1 after the write.

A write that changes ``SINGLE_ISSUE`` in mid-traffic takes effect at the core
edge that loads the settings copy. Elements scheduled before that edge are
issued in the old mode, those after it in the new one, and no element is lost,
repeated or reordered by the change. Software that must know the cap is in
force polls ``STATUS`` bit 1 after the write.

Disabling and draining a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, software takes tile t out of use as follows:

1. Write ``TILE_ENABLE`` with bit t at 0.
2. Read ``STATUS`` until bit 1 is 0.
3. Read ``TILE_BUSY`` until bit t is 0.

From then on tile t holds no element and receives none until its bit in
``TILE_ENABLE`` is set again. This holds exactly, with no delay to add.
An element may still be issued to the tile in the last core cycle before the
new setting is in use. Its credit is taken at the edge that loads the new
setting, and ``busy[t]`` rises one core cycle later, while the acknowledge
that ends ``STATUS`` bit 1 still has a synchronizer of the same depth to
cross. With the slowest resolution of both synchronizers, ``TILE_BUSY`` bit t
is 1 at least three ``cfg_clk`` cycles before the ``STATUS`` read that returns
bit 1 at 0 can complete, so a ``TILE_BUSY`` read that starts after that
``STATUS`` read always sees the element.

Resets
------

Each domain's reset passes through a two-stage synchronizer of plain flops, in
assertion and in release, so it takes effect at the second rising edge of its
clock after the pin changes. Release below means the edge at which the release
takes effect. ``rst_n`` and ``cfg_rst_n`` must be held low for at least three
cycles of their clock, and must stay high for at least three cycles of their
clock after a release. The handshake outputs of a domain (``req<n>_ready`` and
``res<n>_valid``, or ``cfg_ack``) are 0 from the edge at which the reset takes
effect and stay 0 while the domain is in reset, so no port takes a transfer
while the logic behind it is in reset.

Core-domain reset
  Every element in flight in the block, from the skid buffers to the output
  queues, is discarded, including those taken in the two cycles before the reset
  took effect. The register domain keeps running. After release the request
  ports stay closed (``req<n>_ready`` at 0) until the core domain has loaded
  its settings and at least eight cycles have passed. The core domain answers
  the first settings transfer after its reset without taking it, because that
  transfer may have been loaded before a write made during the reset, and
  loads the next one. Every write to ``TILE_ENABLE`` and ``ISSUE_SHARE`` made
  before release, ``SINGLE_ISSUE`` included in the 1 GHz grade, is therefore
  in use from the first element issued after it. If the register domain is in
  reset when the core domain leaves reset, the core domain loads the reset
  values instead.
  The core copy of ``SINGLE_ISSUE`` is 0 from the edge at which the reset takes
  effect until the settings are loaded.
  A request in the first cycle that ``req<n>_ready`` is 1 is taken normally.
  ``TILE_BUSY`` falls to 0 for every tile once the reset has taken effect and
  crossed, within three ``cfg_clk`` cycles and one core cycle, and stays 0
  until an element is issued after release.

Register-domain reset
  The registers return to their reset values and ``cfg_ack`` stays 0. The core
  domain keeps running with the settings it holds, ``SINGLE_ISSUE`` included.
  Once the register domain is out of reset, its reset values cross and replace
  them (see ``STATUS``), so the issue cap ends then. An access in the first
  cycle after release is taken normally. A read whose word is loaded at the
  first or second ``cfg_clk`` edge after release returns ``TILE_BUSY`` as
  0x00000FFF, because the second stage of each synchronizer holds its reset
  value through the second edge. Such a read shows every tile as busy rather
  than a loaded tile as idle. From the third edge on, each bit follows its
  tile again.

Scan
----

``scan_en`` selects shift in the scan flops and forces every clock gate open.
It must be 0 in functional mode. The block has five chains: chains 0 to 3 run
on ``clk`` through chain k of each tile in turn and then the top's own
registers, and chain 4 runs on ``cfg_clk`` through the register domain. Reset
synchronizers are not on a chain.

Tile partition ``dsu_tile``
---------------------------

The twelve tiles are instances of one hardened partition. Their ports are the
top's business only, and are listed for integration.

================  ====  =====  =================================================
Port              Dir   Width  Meaning
================  ====  =====  =================================================
``clk``           in    1      core clock
``rst_n``         in    1      synchronous reset from the top, active low
``issue_valid``   in    1      an element is issued to this tile at this edge
``issue_data``    in    144    a, b, op, fmt, rm as in the request, core 136:135, slot 143:137
``ret_valid``     out   1      a finished element is offered
``ret_data``      out   78     value 63:0, fflags 68:64, core 70:69, slot 77:71
``ret_ready``     in    1      the top takes the element at this edge
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs
================  ====  =====  =================================================

The tile has no ready on its issue port. The top holds a credit count for each
tile, 8 after reset, takes one for each element issued and gives one back for
each element returned (``ret_valid`` and ``ret_ready`` both 1), so a tile never
holds more than its eight operand-file entries. ``ret_valid`` and ``ret_data``
come from registers in the tile, and ``ret_ready`` from a register in the top.
The tile registers ``rst_n`` once more on entry, and the top issues nothing in
the first eight cycles after its own release.
