Schedar-HJE interface specification
===================================

Schedar-HJE is the hash-join probe engine of one partition stream. You load
it with the build side of a partition, switch it to the probe phase, and
stream the probe side through it. Every probe tuple whose key is in the table
leaves as one match for each stored row with that key. This document gives
everything that can be seen at the ports and registers, and is the reference
for the testbench and the reference model (``model/hje_model.py``).

Ports
-----

The level is ``schedar_hje``. Its parameter ``LANES`` (2 to 4) sets the
number of tuples hashed per cycle. The delivered design uses ``LANES = 2``,
which takes a beat over two cycles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, released synchronously to ``core_clk``
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``core_clk``
     - probe stream handshake
   * - ``s_axis_tdata``
     - in
     - 384
     - ``core_clk``
     - four tuples
   * - ``s_axis_tkeep``
     - in
     - 48
     - ``core_clk``
     - byte qualifiers, 12 per tuple
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``core_clk``
     - match stream handshake
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - up to four matches
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - byte qualifiers, 8 per match
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a result packet
   * - ``hclk``
     - in
     - 1
     -
     - register clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains (15 on ``core_clk``, one on ``hclk``)

Both clocks must run while their reset is asserted. ``scan_en`` must be 0
in functional operation. Until the scan chains are stitched in the layout,
``scan_out`` is driven low. In the layout each ``scan_out`` bit is the
output of the last register of its chain, which is data outside scan shift
and can be unknown after reset.

Streams
-------

Probe stream
~~~~~~~~~~~~

A beat carries four tuple positions. Position ``i`` (0 to 3) is
``s_axis_tdata[96i+95:96i]``: the 64-bit key in the low bits and the 32-bit
row id above it. Its 12 byte qualifiers are ``s_axis_tkeep[12i+11:12i]``.

.. list-table::
   :header-rows: 1

   * - tkeep of a position
     - meaning
   * - all 12 bits set
     - the tuple is present
   * - all 12 bits clear
     - no tuple
   * - any other pattern
     - malformed: the tuple is dropped and ``ERROR.KEEP`` is set

A malformed tuple is never stored and never probed, in either phase, and
takes no row index.

Any mix of present, absent and malformed positions is allowed in a beat, and
a beat may carry no tuple at all (for example an empty beat with
``s_axis_tlast``). The engine follows the AXI4-Stream handshake: a beat is
accepted at a rising edge of ``core_clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` does not depend on
``s_axis_tvalid``.

An idle engine (``STATUS.BUSY`` reads 0) holds ``s_axis_tready`` high in
either phase. When it takes a beat at edge ``t``, ``s_axis_tready`` is high
again at edge ``t + 2`` (``t + 1`` with ``LANES = 4``) unless the beat
carries ``s_axis_tlast`` in the probe phase or a control change arrives, so
a second beat that is offered at once is taken two cycles after the first.

Match stream
~~~~~~~~~~~~

A match beat carries up to four matches, packed from position 0 upward.
Match ``j`` is ``m_axis_tdata[64j+63:64j]``: the probe's row id in the low
32 bits and the build row index (0 to 2,047), zero-extended, in the high 32
bits. ``m_axis_tkeep[8j+7:8j]`` are all set for each match that is present,
so ``m_axis_tkeep`` is always ``0x00000000``, ``0x000000ff``,
``0x0000ffff``, ``0x00ffffff`` or ``0xffffffff``. Only a beat with
``m_axis_tlast`` may carry no match. Data bits of absent matches are
undefined. ``m_axis_tvalid``, once high, stays high with the beat unchanged
until it is taken.

Operation
---------

Table
~~~~~

The table has 1,024 buckets of four slots and holds at most 2,048 entries.
Each entry holds a key and its build row index. The hash is a fixed linear
map over GF(2) from the 64-bit key to 30 bits, ``h[r] = parity(key & MASK[r])``
for ``r`` from 0 to 29. The bucket is ``h[9:0]`` and the tag is
``h[29:10]``. The masks are listed in `Hash masks`_. A bucket is full when
its four slots are valid. The bucket after ``b`` is ``(b + 1) mod 1024``.

Build phase
~~~~~~~~~~~

In the build phase every present tuple is stored. Present tuples get row
indices 0, 1, 2 and so on in the order of arrival, and in position order
within a beat. The row id field of a build tuple is ignored. A tuple is
stored in the first free slot of its home bucket, or, when that bucket is
full, of the first following bucket with a free slot. A present build tuple
that arrives when 2,048 tuples have been stored since the last clear is
dropped and sets ``ERROR.OVERFLOW``. Equal keys may be stored more than
once, and each copy gets its own row index.

Nothing leaves on the match stream in the build phase, and
``s_axis_tlast`` has no effect there.

Two inserts to one bucket are placed in the order in which the engine
reaches them, which is not always the order of arrival. Which slot and
which of two neighbouring buckets an entry lands in is therefore not
specified. What is specified is the set of entries, their row indices, and
that a probe finds every entry with its key.

Probe phase
~~~~~~~~~~~

For every present probe tuple with key ``K`` and row id ``R``, and every
stored entry with key ``K`` and row index ``I``, exactly one match
``(R, I)`` leaves on the match stream. A probe whose key is not stored
produces nothing. Matches of different probes, and the matches of one probe,
leave in any order.

After a probe-phase beat with ``s_axis_tlast`` is accepted,
``s_axis_tready`` stays low until every match of every probe accepted up to
and including that beat has left and a beat with ``m_axis_tlast`` has been
taken. That beat is the last of the result packet. It carries the matches
that are ready at that time, or none (``m_axis_tkeep = 0``). No match of a
probe accepted after the TLAST beat leaves before it. A result packet is sent
for every probe-phase packet, even one without a match.

Latency
~~~~~~~

A probe meets a conflict when another request is served ahead of it at its
tag bank, when its key read loses the key bank to another probe, or when
matches found earlier in its tag bank still wait to leave and hold that
bank's places in the egress. A probe that meets no conflict and finds its
key in its home bucket, where no other key has its tag, leaves its first
match on ``m_axis`` at most 8 cycles after the edge that accepted its beat,
provided ``m_axis_tready`` is high: 7 cycles for a tuple in the first half
of its beat and 8 for one in the second half (with ``LANES = 4`` every tuple
takes 7). The limit is 10 cycles. When its home bucket holds more rows of
its key, its second match leaves one cycle after the first.

A probe whose home bucket is full goes on to the following buckets, one
bucket every 2 cycles, and at each tag bank such a continuation is served
ahead of new requests. A probe that walks a long run of full buckets can
therefore hold up a later probe at any tag bank, long after its own beat
was accepted.

The testbench checks the 7 or 8 cycles on every probe ``P`` for which the
following can be shown from the ports and the table contents, because
together they rule out every conflict:

* ``P`` is accepted at edge ``t`` with home bucket ``h`` in tag bank
  ``h mod 4``, the bucket ``h`` is not full, and no other key in it has
  ``P``'s tag.
* ``m_axis_tready`` is high from ``t + 1`` to ``t + 10``.
* At ``t`` no match of an earlier probe is owed for an entry that can sit in
  tag bank ``h mod 4``. An entry can sit in any bucket from its home bucket
  up to the first bucket that is not full.
* At ``t`` no match of an earlier probe is owed for a row in a key bank that
  holds a row of ``P``'s key.
* No other probe ``Q`` that reads ``n`` buckets and ``k`` keys and is
  accepted at edges ``t - 8 - 2(n - 1) - 2(k - 1)`` to ``t`` (``k`` counts
  as 1 when ``Q`` reads no key) reads a bucket of the same tag bank. ``Q``
  reads its home bucket, every full bucket it continues through and the
  first bucket that is not full.
* No such probe ``Q`` can read a key from a key bank that holds a row of
  ``P``'s key. The key bank of row index ``I`` is ``I mod 8``, and ``Q``
  reads a key for every entry in the buckets it reads whose tag equals its
  own tag.

When any match is owed at ``t``, every window above is 16 cycles longer, and
probes accepted at edges ``t + 1`` to ``t + 3`` count as well.

It checks the second match of such a probe as well when, in addition, no
probe accepted at edges ``t + 1`` to ``t + 3`` reads a bucket of tag bank
``h mod 4`` or can read a key from a key bank that holds a row of ``P``'s
key, because a probe's first key read goes ahead of the later key reads of
older probes of its own tag bank.

Throughput
~~~~~~~~~~

Each lane takes at most one probe a cycle. The sustained rate is measured by
the throughput workload: build 2,048 distinct uniform random keys (50% table
load), then probe with keys drawn uniformly from them, so every probe
matches once, with ``m_axis_tready`` held high, in packets of at least 4,096
tuples, four present tuples a beat. The figure is the number of probes
divided by ``LANES`` times the cycles of the probe phase, from the first
probe beat offered to the last match taken. It must be at least 0.6. The
figure holds for the delivered design (``LANES = 2`` with the default
depths). The design plan's sizing table gives the depths that three or four
lanes would need. The
same workload with keys that are not stored gives the all-miss figure. The
cycle model's and the bench's figures are given in the plan.

The build stores at most one tuple a cycle, and at least 0.89 a cycle on
2,048 distinct uniform keys offered at full rate, from the first beat
offered to the last beat accepted (the bench's build run gives the figure).

Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with 32-bit registers at
word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``PHASE`` (0 build, 1 probe), bit 1 ``CLEAR`` (write 1 to clear the table, reads 0)
   * - ``0x04``
     - ``STATUS``
     - read
     - see below
     - bit 0 ``ACTIVE_PHASE``, bit 1 ``BUSY``, bit 2 ``CTRL_PENDING``, bit 3 ``CORE_RESET``
   * - ``0x08``
     - ``BUILD_COUNT``
     - read
     - 0
     - entries stored since the last clear
   * - ``0x0C``
     - ``PROBE_COUNT``
     - read
     - 0
     - present probe tuples accepted since the last clear
   * - ``0x10``
     - ``MATCH_COUNT``
     - read
     - 0
     - matches taken on ``m_axis`` since the last clear
   * - ``0x14``
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bit 0 ``OVERFLOW``, bit 1 ``KEEP``, bit 2 ``REJECTED``
   * - ``0x18``
     - ``CONFIG``
     - read
     - ``0x400 + LANES``
     - bits 3:0 ``LANES``, bits 11:8 ``REVISION``

Unused bits read 0. The counters are 32 bits wide and wrap.

``ACTIVE_PHASE`` is the phase in which the core runs. ``BUSY`` is 1 while
the core holds a tuple or a match, runs a clear, or has a control change
to apply. ``CTRL_PENDING`` is 1 from a ``CTRL`` write until the core has
applied it. ``ACTIVE_PHASE`` can show the old phase for up to 12 ``hclk``
cycles after ``CTRL_PENDING`` reads 0. ``CORE_RESET`` is 1 while the core is
in reset.

``OVERFLOW`` and ``KEEP`` are set by the core. ``REJECTED`` is set by the
register file when it refuses a word write (``hsize = 2``) to ``CTRL`` at
``0x00`` because ``CTRL_PENDING`` is 1. It is set at the rising edge of
``hclk`` that ends the first cycle of the ``ERROR`` response, the cycle in
which ``hreadyout`` is low. It therefore reads 1 from the second cycle of
that response on, and a read whose data phase follows the response returns
it as 1. A refused ``CTRL`` write that also has a cause of its own (an
``hsize`` other than word, or ``haddr[1:0]`` not zero) is refused for that
cause and leaves ``REJECTED`` as it is. A refused write to any other address
never sets it.

Every error bit stays set until it is written with 1, and writing 0 to it
has no effect. An accepted word write to ``ERROR`` with ``hwdata[2]`` high
clears ``REJECTED`` at the end of the write's data phase. A set and a clear
of ``REJECTED`` never fall in the same cycle, because the set comes from the
data phase of a ``CTRL`` write and the clear from the data phase of an
``ERROR`` write.

The status registers and counters are copies that the register file takes
from the core continuously. A read returns the core's state as it was at
most 12 ``hclk`` cycles before the read. An event that sets an error bit
is never lost. An event happens within 20 ``core_clk`` cycles of the edge
that accepts its beat, and the 12 ``hclk`` cycles of a read run from then.

``CONFIG`` holds no state and never changes, so neither reset affects it,
and a write to it is ignored. ``LANES`` is the parameter of that name.
``REVISION`` is the revision number of the design and reads 4 in this
release. Revision 3 read 3, and release 1.2 read 2 and has no
``ERROR.REJECTED``. Each revision of
the design gives it a new value, which can be set by a change to the metal
layers alone. You can read it to tell which revision of the engine your
software runs on. In the delivered design (``LANES = 2``) ``CONFIG`` reads
``0x00000402``.

Transfers
~~~~~~~~~

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high
at a rising edge of ``hclk``. ``IDLE`` and ``BUSY`` transfers get an
``OKAY`` response and have no effect. ``hreadyout`` is high except in the
first cycle of an ``ERROR`` response, which lasts two cycles as AHB-Lite
requires.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
     - effect
   * - read, mapped address, ``haddr[1:0] = 0``, any ``hsize``
     - ``OKAY``
     - the whole register on ``hrdata``
   * - write, mapped address, ``haddr[1:0] = 0``, ``hsize = 2`` (word)
     - ``OKAY``
     - written; ignored for a read-only register
   * - write with ``hsize`` other than word
     - ``ERROR``
     - none
   * - address ``0x1C`` to ``0xFC``
     - ``ERROR``
     - none
   * - ``haddr[1:0]`` not zero
     - ``ERROR``
     - none
   * - word write to ``CTRL`` at ``0x00`` while ``CTRL_PENDING`` is 1
     - ``ERROR``
     - sets ``ERROR.REJECTED``

Control changes
~~~~~~~~~~~~~~~

Every accepted write to ``CTRL`` sends one control change to the core, even
when the value is unchanged. The core applies a change only when it is idle.
It lowers ``s_axis_tready``, lets every tuple accepted before finish and
every match leave (and, in the probe phase, the result packet of a TLAST
beat already accepted), and then clears the table if ``CLEAR`` was written
as 1, and then enters the written phase. A phase change or a clear does not
send ``m_axis_tlast`` by itself. Your software should end a probe packet
with TLAST before it changes the phase.

A clear writes every bucket empty in 256 cycles, resets the row index to 0
and zeroes ``BUILD_COUNT``, ``PROBE_COUNT`` and ``MATCH_COUNT``. It leaves
``ERROR`` as it is. ``s_axis_tready`` is low while a clear runs.

The core takes a change within 20 ``hclk`` cycles of the write, of the end
of a core reset, or of the end of an earlier change that it is still
applying. Tuples accepted before it takes the change are handled in the old
phase, so offer tuples of the new phase once ``CTRL_PENDING`` reads 0.

Only one change is in flight at a time, so a second ``CTRL`` write before
the first is applied gets an ``ERROR`` response. Poll ``STATUS.CTRL_PENDING``
before a write. ``ERROR.REJECTED`` shows whether a write was refused this way
since the bit was last cleared.

Resets
------

Both resets are active low and must be released synchronously to their own
clock. Each clock must run while its reset is asserted. Outside reset either
clock may stop. The 12 ``hclk`` cycles of a read count ``hclk`` edges, and
while ``core_clk`` is stopped the copies are not taken, so a read returns the
last copy taken before the stop. The minimum lengths
are 4 ``core_clk`` cycles for ``core_rst_n`` and 8 ``hclk`` cycles for
``hresetn``. The domain enters reset at the first rising edge of its clock
at which the reset input is low, so a beat or an AHB transfer taken at that
edge is still accepted and may be lost with the reset.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` resets everything on ``core_clk``: tuples and matches in
flight are dropped, ``m_axis_tvalid`` falls (the result writer is reset by
the same signal), the counters are zeroed and the phase becomes build. The
table is then cleared as by ``CTRL.CLEAR``. ``s_axis_tready`` stays low
during the reset and the clear (256 cycles) and rises afterwards, so a beat
can be accepted in the first cycle after the clear. The register file keeps
working. ``STATUS.CORE_RESET`` reads 1 while the reset is held (a reset
shorter than about 3 ``hclk`` cycles may not be seen there), and
``STATUS.BUSY`` reads 1 during the clear that follows.

A control change in flight meets a core reset as follows. If the core has
not yet taken it, it takes it after the reset and applies it after the
clear. If the core has taken it but not applied it, it is discarded, and
``STATUS.ACTIVE_PHASE`` shows build. Either way ``CTRL_PENDING`` falls, and
the register file accepts the next ``CTRL`` write.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``hresetn`` resets the register file: ``CTRL`` and ``ERROR`` become 0
(``REJECTED`` included), ``CTRL_PENDING`` falls, and the copies of the status
are taken again from the core within 12 ``hclk`` cycles after the reset ends.
Until then ``ACTIVE_PHASE``, ``BUSY`` and the three counters read 0, and an
error event from before the reset can still set its bit. The core keeps
running. A control change that the core has already taken is
still applied, and one that it has not taken is lost. A transfer whose
address phase is in the first cycle after ``hresetn`` rises is taken as
usual: the register file's address phase follows the ``hresetn`` pin itself.
``REJECTED`` is cleared by ``hresetn`` alone, so a core reset leaves it as it
is.

Both resets
~~~~~~~~~~~

Asserted together, or overlapping, the two resets bring the whole engine to
the same state as after power-up: build phase, empty table after the clear,
zero counters and no error.

Hash masks
----------

Row ``r`` gives hash bit ``r``. The masks are generated by
``scripts/hash_matrix.py`` with a fixed seed, and its table output is pasted
here.

.. list-table::
   :header-rows: 1

   * - hash bit
     - field
     - mask (64-bit, key bit 0 is the least significant)
   * - 0
     - bucket[0]
     - ``64'h8ca01e94aaecf795``
   * - 1
     - bucket[1]
     - ``64'haa17f04c81f9b715``
   * - 2
     - bucket[2]
     - ``64'h8e6b710a1182c27f``
   * - 3
     - bucket[3]
     - ``64'hc9cfd599bb469619``
   * - 4
     - bucket[4]
     - ``64'h19f7e6201a6f133c``
   * - 5
     - bucket[5]
     - ``64'h2ad0b9a71e1c9471``
   * - 6
     - bucket[6]
     - ``64'h8d923378f941e969``
   * - 7
     - bucket[7]
     - ``64'h461ea118a696317b``
   * - 8
     - bucket[8]
     - ``64'h070da4af8361be0b``
   * - 9
     - bucket[9]
     - ``64'hf8b40753b5379f4b``
   * - 10
     - tag[0]
     - ``64'h0ba48bf0573c9d58``
   * - 11
     - tag[1]
     - ``64'h4cbe4280a56969f9``
   * - 12
     - tag[2]
     - ``64'hd87d0bb013786214``
   * - 13
     - tag[3]
     - ``64'h84e809d9ed91bde7``
   * - 14
     - tag[4]
     - ``64'h83fd2ea6dd14690d``
   * - 15
     - tag[5]
     - ``64'h4a542d27a215c0fe``
   * - 16
     - tag[6]
     - ``64'h2d82b3ebbba3e345``
   * - 17
     - tag[7]
     - ``64'haee00e0f409cf15f``
   * - 18
     - tag[8]
     - ``64'h4ed873066c425d6c``
   * - 19
     - tag[9]
     - ``64'hf591130ffc4503c1``
   * - 20
     - tag[10]
     - ``64'h059a126a83f5ef6e``
   * - 21
     - tag[11]
     - ``64'hfc8dfe9d18cd8204``
   * - 22
     - tag[12]
     - ``64'hbee2ee8da512b7e4``
   * - 23
     - tag[13]
     - ``64'h7e053827df29b22d``
   * - 24
     - tag[14]
     - ``64'ha03ab08e137c92cd``
   * - 25
     - tag[15]
     - ``64'h3665f28af861a72e``
   * - 26
     - tag[16]
     - ``64'h4b94da8acca11964``
   * - 27
     - tag[17]
     - ``64'ha075d172bf48ea46``
   * - 28
     - tag[18]
     - ``64'h1ab1e75b4143bfe2``
   * - 29
     - tag[19]
     - ``64'h0fefaa74bcadd846``
