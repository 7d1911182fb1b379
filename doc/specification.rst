Specification
=============

Rotondo-LKUP is the dual-hash exact-match lookup engine of the ingress pipeline of a
router line card. It takes two 56-bit keys a cycle at 800 MHz, each a 48-bit MAC
address and an 8-bit bridge domain with an 8-bit context beside it, and returns for
each a hit flag and a 26-bit result, in arrival order. The table holds 16,384
entries in 16 single-port SRAM banks, and a 16-entry stash in flops takes the keys
that find no room. A mover on the core clock performs every table update, which
software issues over APB on a 100 MHz clock. The chip carries four engines, one for
each ingress pipeline.

The engine is built on ASAP7 as two levels. The tile (lkup_tile) holds two banks and
is placed eight times, in two rows of four. The top (lkup_top) holds the key ports,
hashes, queue, matcher, bank ports, stash, mover, merge, reorder buffer, result ports
and the APB slave, in a spine between the two rows. What is seen at the ports is
specified in the interface document, and the chip-level view in the integration
notes.

Data flow
---------

A key enters at the west end of the spine, where both hashes pick a north bank and
bucket and a south bank and bucket. The key waits in an eight-entry queue until the
matcher finds both of its banks free, and is then sent to the two tiles. Each bank
reads the four slots of the bucket, corrects single-bit errors and compares the
keys. The stash is compared at the same time. The merge stage combines the north,
south and stash outcomes, and the reorder buffer returns the results in arrival
order on the east end of the spine.

The mover shares the banks with the lookups. It executes the APB commands, and
between commands it scrubs corrected errors, returns stash entries to the table and
relocates entries out of banks that pass a fill threshold.

Table organisation
------------------

.. list-table:: Banks
   :header-rows: 1
   :widths: 20 20 30 30

   * - bank g
     - row
     - tile
     - bank in tile
   * - n = 0 to 7
     - north
     - u_tile_n(n / 2)
     - n mod 2
   * - 8 + n, n = 0 to 7
     - south
     - u_tile_s(n / 2)
     - n mod 2

The tiles are numbered 0 to 3 from west to east. Every table location is (g, bucket,
slot), with 256 buckets a bank and four slots a bucket. The fill counts and every
APB field use g.

A bank is four SRAMs read at the same bucket address in the same cycle.

.. list-table:: SRAMs of a bank
   :header-rows: 1
   :widths: 18 18 16 48

   * - SRAM
     - macro
     - word
     - content
   * - key 0
     - fakeram_256x128
     - 128 bits
     - slot 0 in [63:0], slot 1 in [127:64]
   * - key 1
     - fakeram_256x128
     - 128 bits
     - slot 2 in [63:0], slot 3 in [127:64]
   * - result 0
     - fakeram_256x64
     - 64 bits
     - slot 0 in [31:0], slot 1 in [63:32]
   * - result 1
     - fakeram_256x64
     - 64 bits
     - slot 2 in [31:0], slot 3 in [63:32]

.. list-table:: Slot codewords
   :header-rows: 1
   :widths: 20 40 40

   * - codeword
     - bits
     - data
   * - key
     - {check[6:0], valid, key[55:0]}
     - d[56:0] = {valid, key}
   * - result
     - {check[5:0], result[25:0]}
     - d[25:0] = result

The all-zero codeword is a valid codeword of both codes and is the empty slot. The
macros have no write mask, so every write is a read-modify-write of a whole word.
The SRAMs are reached only through lkup_sram_256x128 and lkup_sram_256x64.

Hashes
------

Both hashes are H3 hashes over the 56-bit key. Bit j of a location is the parity of
the key masked by the j-th mask of its row:

    north_loc[j] = ^(key & NORTH_MASK[j]), south_loc[j] = ^(key & SOUTH_MASK[j]), j = 0 to 10

loc[10:8] selects the bank within the row and loc[7:0] the bucket, so the north bank
is g = north_loc[10:8] and the south bank is g = 8 + south_loc[10:8].

.. list-table:: Hash masks
   :header-rows: 1
   :widths: 10 45 45

   * - j
     - NORTH_MASK[j]
     - SOUTH_MASK[j]
   * - 0
     - 56'h19419760c76ab5
     - 56'he5cf3ddb0f6b83
   * - 1
     - 56'h7cf1fe189f50de
     - 56'hf84c3f267cf4e3
   * - 2
     - 56'h28da45136c67bc
     - 56'h2ae87f72044b71
   * - 3
     - 56'h4ac879f1236834
     - 56'h05cd64d7cbf30d
   * - 4
     - 56'h64e5cce6d80ba8
     - 56'h53605a6c234839
   * - 5
     - 56'hf2dd6cf8d18d6b
     - 56'h016d458e187b09
   * - 6
     - 56'h1379af2eafc525
     - 56'h0990bc7a4da884
   * - 7
     - 56'h48b6471d4791f6
     - 56'h35f1ee6c92dbbd
   * - 8
     - 56'hb8696635ca84b9
     - 56'h465a0636b8f0cd
   * - 9
     - 56'hafb909b50fced0
     - 56'h855f7e16091fdb
   * - 10
     - 56'hf01d5454f0af2d
     - 56'ha67201a721bd70

The masks are the first 22 outputs of splitmix64 seeded with 0x4C4B5550, each masked
to 56 bits. The 22 masks are linearly independent, so the two locations of a key are
independent and uniformly spread, and every pair of north and south locations is
reached by 2^34 keys. Each location bit is a parity of up to 56 key bits, six levels
of two-input XOR.

Error correction
----------------

Both codewords use an extended Hamming code with K data bits, r Hamming bits
(2^r >= K + r + 1) and one overall parity bit. The key code has K = 57 and r = 6
(64 bits), and the result code has K = 26 and r = 5 (32 bits). Both are full-length
codes, so every nonzero syndrome names a bit.

Encoding:

* The codeword positions are numbered 1 to K + r. Hamming bit i (i = 0 to r - 1) sits
  at position 2^i. The data bits fill the remaining positions in increasing order,
  so d[0] is at position 3, d[1] at 5, d[2] at 6, d[3] at 7 and d[4] at 9.
* Hamming bit i is the XOR of the data bits whose position has bit i set.
* The overall parity p is the XOR of all data bits and all Hamming bits.
* The stored check field is check[r - 1:0] = Hamming bits and check[r] = p.

Decoding:

* The syndrome s is the Hamming bits recomputed from the stored data, XOR the stored
  Hamming bits. q is the XOR of every stored bit, p included.
* s = 0 and q = 0: clean.
* q = 1: a single error, which is corrected. If s = 0 the error is in p, otherwise it
  is the bit at position s, and a check bit needs no change to the data.
* s != 0 and q = 0: uncorrectable. The stored bits are passed on unchanged.

Error injection flips chosen bits of the codewords that an APB INSERT stores for its
own key.

.. list-table:: Injection bits
   :header-rows: 1
   :widths: 20 40 40

   * - inject bit
     - stored bit flipped
     - data bit
   * - 0
     - key codeword bit 10
     - key[10]
   * - 1
     - key codeword bit 40
     - key[40]
   * - 2
     - result codeword bit 3
     - result[3]
   * - 3
     - result codeword bit 17
     - result[17]

The flips are applied after encoding, to the new slot only, so two flips in one
codeword give an uncorrectable error.

A read-modify-write re-encodes only the slot that it writes. The other slot of the
same word keeps its stored data and check bits, so an uncorrectable error there stays
uncorrectable and cannot turn into a valid entry with a wrong key.

Lookup pipeline
---------------

Edge k is the k-th rising clk edge after the edge that accepts the key (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 48 22 22

   * - edge
     - register loaded
     - unit
     - place
   * - 0
     - key port register
     - lkup_key_port
     - west edge
   * - 1
     - queue entry with both hashes, equal flag and tag
     - lkup_queue
     - spine, west to centre
   * - 2
     - grant register (two lookup slots and a mover slot)
     - lkup_matcher
     - spine centre
   * - 3
     - bank launch register, stash outcome
     - lkup_bank_port, lkup_stash
     - beside each tile
   * - 4
     - tile request register, drives the SRAM address
     - lkup_bank
     - tile pin edge
   * - 5
     - SRAM captures the address and reads
     - macro
     - tile
   * - 6
     - corrected word register
     - lkup_bank
     - tile
   * - 7
     - tile response register
     - lkup_bank
     - tile pin edge
   * - 8
     - bank capture register
     - lkup_bank_port
     - beside each tile
   * - 9
     - merge register (north, south and stash)
     - lkup_merge
     - spine, centre east
   * - 10
     - reorder buffer entry
     - lkup_reorder
     - spine, east
   * - 11
     - result port register, resN_valid rises
     - lkup_reorder
     - east edge

A key whose banks are both free is granted at edge 2, so the uncontended latency is
11 cycles against the limit of 13. Contention adds whole cycles in the queue. A grant
at edge G uses the SRAM at G + 3, and its response is in the tile response register
at G + 5, in the bank capture register at G + 6 and in the merge register at G + 7.
The path from a grant to the SRAM is exactly three cycles, and the busy flags reach
the matcher with no register, because the write protection below depends on both.
The two spare cycles of the latency limit may be spent only on a register ahead of
the queue or after the bank capture register.

The stash compares the keys of the grant register's two lookup slots and registers
the outcome at edge 3, and the top delays it to the merge stage. The merge takes,
for each lookup, hit = (north hit and north not bad) or (south hit and south not
bad) or stash hit, and the result of the first of these in that order, else 0. A
bank hit needs a valid slot whose key codeword is not uncorrectable and whose
corrected key equals the key. "Bad" means that the hit slot's key or result codeword
is uncorrectable.

The reorder buffer holds 32 entries, indexed by the tag that the queue gives each
key. Results are written in the order in which they arrive and leave in tag order
through the two result port registers and two skid registers behind them.
res0_ready and res1_ready reach only the enables and input selects of these four
registers. The reorder buffer releases into them according to their registered
occupancy alone, so the ready inputs go no deeper. The transfer rules of the two
lanes are those of the interface document, section Result lanes.

The ready register is loaded at every edge, and the value loaded at edge E admits
keys at E + 1, which reach the queue at E + 2. It is loaded with 1 only when the
queue can hold its present entries, the keys in the key port register, and two keys
for each edge that can still accept keys (E + 1, and E as well if ready is high),
and the reorder buffer can hold the keys in flight plus the same new keys. The queue
count credits the grants made at E exactly when no busy flag is high, so the busy
flags stay off the ready path. The key port register must be counted, because
without it the queue overflows when its banks are blocked for a cycle while two keys
sit in the key port register (section Model checking).

Queue and matcher
-----------------

The queue holds eight entries in arrival order, takes up to two new keys a cycle and
releases up to two granted entries a cycle. Each cycle the matcher looks at the
oldest four entries and fills the grant register:

1. the oldest entry whose north and south banks are both free
2. the entry that arrived right after the first (tag one higher), if it is flagged
   equal, and otherwise the oldest later entry whose banks are free and differ from
   those of the first
3. the mover's request, if its bank is free and no lookup of this cycle takes it.

A bank is free when its tile's busy flag is low and no grant of this cycle takes it.
An entry is flagged equal when it is written to the queue, if its key equals the key
accepted just before it. It can then take the second grant slot together with its
predecessor without a bank of its own, and it shares the predecessor's bank reads and
stash outcome. A flagged entry whose predecessor was granted in an earlier cycle needs
free banks and a slot of its own. A single heavy flow therefore keeps two keys a
cycle, where a bank that serves one lookup a cycle would cap it at one.

The mover's request becomes urgent when it has waited 32 cycles. An urgent request is
granted first, if its bank's busy flag is low, and the lookups avoid that bank for
the cycle. The mover is granted nothing before core_ready. The grant and the busy
update close in one cycle, and this loop, with the busy flags crossing the spine from
eight tiles, is the block's critical path.

Bank scheduling and write protection
------------------------------------

Every mover access is a read of the whole bucket, and a write, clear or scrub then
merges the new slot into the word read. A write granted at edge G proceeds as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - G
     - grant register loaded
   * - G + 3
     - SRAM read of the bucket
   * - G + 4
     - corrected word register
   * - G + 5
     - merged word ready, busy flag register loaded for one cycle, response registered
   * - G + 6
     - the matcher, seeing the busy flag in the cycle before, grants nothing for the
       bank
   * - G + 7
     - mover response at the merge stage
   * - G + 9
     - SRAM write of the merged word
   * - G + 10
     - earliest grant of the mover's next access
   * - G + 13
     - earliest SRAM read of the mover's next access

A read at G + 9 would need a grant at G + 6, which the busy flag blocks, so no SRAM
edge carries a read and a write. The rule for the mover is a next grant no earlier
than G + 8, so that its next read (G + 11 or later) sees every earlier write, and
the mover's sequencer gives G + 10. A lookup granted at G + 1 to G + 5 reads the word
before the write, and one granted at G + 7 or later reads it after. A register added
to the request path or to the busy path would move one of these edges by one cycle
and let a lookup meet the write. An assertion in lkup_bank checks that no SRAM edge
carries both a read and a write.

The tile ops are LOOKUP, READ_SLOT, WRITE, CLEAR and SCRUB:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - op
     - write part
   * - LOOKUP
     - none
   * - READ_SLOT
     - none
   * - WRITE
     - slot req_slot := {valid 1, key, result}, encoded, with the injection flips,
       and only the SRAM pair of that slot is written
   * - CLEAR
     - if slot req_slot holds a valid entry with a good key codeword equal to the key,
       it becomes the all-zero codeword, and otherwise nothing changes
   * - SCRUB
     - every codeword of the bucket with a correctable error is written back
       corrected, and both pairs are written

Every op returns what its read found: hit and hit slot, the result of that slot (of
req_slot for READ_SLOT), the key of req_slot, the valid bit of each slot (1 for a
slot whose key codeword is uncorrectable), bad for the selected slot, and whether any
of the eight codewords read had a correctable or an uncorrectable error. With two
hitting slots the lowest is taken.

Mover
-----

The mover performs one operation at a time. When it is idle it chooses, in this
order: an APB command, a scrub, a stash return pass, one step of relocation. A
command that arrives during a background operation waits for that operation to
end. The mover issues a bank access only after the response to its previous access.

The mover's state is the 16 fill counts (11 bits), the thresholds, the victim LFSR,
the displacement side, the relocation flag, scan position and set of tried banks,
the stash return flag and the scrub slot.

INSERT (key K, result R, inject)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. N = north location of K and S = south location of K.
2. Search the stash for K. LOOKUP N and LOOKUP S.
3. If N hits, WRITE that slot of N with (K, R, inject): UPDATED. Otherwise if S hits,
   the same on S: UPDATED. Otherwise if the stash holds K, replace its result (inject
   ignored): UPDATED. A hit here does not depend on the result codeword, so an INSERT
   rewrites a slot whose result is uncorrectable.
4. Otherwise let fN and fS be the free slots of N and S (valid bit 0). If fN + fS > 0,
   the target is N if fN >= fS, else S, and the slot is its lowest free slot. WRITE
   it: INSERTED, and the target bank's fill count rises by one.
5. Otherwise both buckets are full and a displacement walk starts (below). If it
   finds room: INSERTED. If it fails and the stash has a free entry, the lowest free
   entry takes (K, R): STASHED. Otherwise FULL, and nothing has changed.

Because a tie goes north, a lightly loaded table fills its north row first and uses
the south row as the north buckets fill. The load spreads over both rows only at
high load, or through relocation.

Displacement walk. The walk starts at N for the first displacement after reset and
alternates between S and N for each later one, whatever its outcome. P is the list
of visited slots, and cur is the starting bucket. For d = 0 to DEPTH_MAX - 1, with
DEPTH_MAX = 32:

1. v = the next victim slot from the LFSR.
2. If (cur, v) is in P, the walk fails.
3. READ_SLOT (cur, v) gives the victim key V and result RV. If the read is bad (key or
   result uncorrectable), the walk fails.
4. Append (cur, v) to P. alt is V's location in the other row.
5. LOOKUP alt. If alt has a free slot f (the lowest), the walk succeeds. Otherwise
   cur = alt.

The walk fails when no room is found within DEPTH_MAX steps.

A successful walk P = [(B0, v0), ..., (Bd, vd)] with room (alt, f) is executed in
reverse order, new copies first:

1. WRITE (alt, f) with (Vd, RVd).
2. For i = d down to 1: READ_SLOT (B(i-1), v(i-1)) gives V(i-1) and RV(i-1), then
   WRITE (Bi, vi) with them.
3. WRITE (B0, v0) with (K, R, inject).
4. alt's bank fill count rises by one. The other banks keep their counts.

The victim LFSR is a 16-bit Fibonacci LFSR for x^16 + x^14 + x^13 + x^11 + 1, set to
16'hACE1 by the core reset. It shifts once for each victim choice:
new = s[15] ^ s[13] ^ s[12] ^ s[10], s = {s[14:0], new}, and v = s[1:0] after the
shift. Its first four victims after reset are 3, 3, 3 and 2.

Other commands
~~~~~~~~~~~~~~

DELETE (K): search the stash, LOOKUP N and LOOKUP S. If N hits, CLEAR that slot with
key K: FOUND, and N's bank count falls by one. Otherwise the same for S. Otherwise if
the stash holds K, its entry becomes invalid: FOUND. Otherwise NOT_FOUND. A DELETE
that ends FOUND with the stash not empty sets the stash return flag.

SEARCH (K): search the stash, LOOKUP N and LOOKUP S. A hit in N, else in S, gives
FOUND with the result and location, or ERROR if the hit slot's result codeword is
uncorrectable. Otherwise a stash hit gives FOUND with the stash index. Otherwise
NOT_FOUND.

READ_SLOT (g, bucket, slot): READ_SLOT gives the slot's valid bit, key and result:
OK, or ERROR if its key or result codeword is uncorrectable.

STATUS: no bank access, OK.

A reserved op (5 to 7) makes no access and ends with status 7.

Every command takes a copy of the APB thresholds, and its end arms relocation. A
command ends only after the fill counts that it has changed have reached the
threshold compares, so an INSERT or DELETE that changes a count waits one cycle
before it ends, and the command's snapshot sees the new counts.

Scrub
~~~~~

The first bank access whose read finds a correctable error, while no scrub is
pending, records its bank and bucket. The mover then issues a SCRUB of that bucket,
and the record is cleared at the edge after the SCRUB's grant. A correctable error
reported at that same edge is not recorded. The scrub's own read still finds the
error, so it records the bucket again, and a second scrub finds it clean.

Stash return
~~~~~~~~~~~~

While the stash return flag is set, the mover makes one pass over the stash as one
operation. For each valid entry i, from 0 to STASH_DEPTH - 1, it does LOOKUP N and
LOOKUP S for the entry's key. If fN + fS > 0 it writes the key into the emptier
bucket (north on a tie), lowest free slot, then invalidates entry i, and the bank's
fill count rises by one. After the pass the flag is cleared.

The entry is invalidated at edge G + 9, G being the grant of its table write. The
rule is G + 6 or later: a lookup of the key granted at G + 5 compares the stash in
the cycle after its grant and reads its banks at G + 8, before the write, so it
would miss the key if the entry were gone at G + 5. The busy flag keeps lookups of
that bank from a grant at G + 6, and from G + 7 on they read the new copy.

Relocation
~~~~~~~~~~

Relocation is armed at the end of every command and when the core reset ends. While
relocation is armed and the mover is idle, it takes the bank g that has a fill count
above the start threshold, is not tried, and comes first after the bank that it took
last, in circular order (bank 0 follows bank 15, and bank 0 comes first after the
core reset). It scans g in two passes, first full buckets only, then all buckets.
When every bank above the start threshold is tried, relocation is disarmed until the
next command ends.
For bucket b = 0 to 255 and slot s = 0 to 3, one step is:

1. READ_SLOT (g, b, s). In the first pass, a bucket whose first read shows a free
   slot is skipped.
2. An empty slot, or one whose key or result codeword is uncorrectable, is skipped.
3. alt is the key's location in the other row. If alt's bank has a fill count below
   the start threshold, LOOKUP alt. If alt has a free slot f, WRITE (alt, f) with
   the key and result, then CLEAR (g, b, s) with the key. alt's count rises by one
   and g's falls by one.
4. After a move, if g's count is at or below the stop threshold, the bank is done
   and the mover chooses a bank again.

When the second pass ends, g becomes tried unless an event that empties the set of
tried banks came during the scan, and the mover chooses a bank again. A command
does not reset the scan position, so a scan under way goes on with its bank.

The set of tried banks is emptied by the core reset and by every event that can
make an entry movable:

* a move,
* a stash return that places an entry in a bucket,
* the end of a command that writes the table (INSERT of any outcome, DELETE),
* the end of a command whose thresholds differ from those of the command before it
  (from 1024 for the first command after the core reset).

The end of any other command (SEARCH, READ_SLOT, STATUS, or a reserved op) leaves
the set and the scan under way as they are. The only other bucket write is a scrub,
which writes back the same entries. Between two of these events no slot is freed or
filled and no fill count or threshold changes, so a tried bank still has no entry
that can move. Relocation is therefore disarmed only when no bank above the start
threshold has an entry that can move. The choice goes round the banks, so a bank is
taken again only after every other bank that is above the start threshold and not
tried when the choice passes it has been scanned, whatever commands end during the
scans. A bank whose entries cannot move therefore does not hold up the others, even
when commands that write the table end more often than a scan takes.

Relocation always comes to an end once no command writes the table or changes the
thresholds. A move goes only into a bank below the start threshold and brings it at
most up to the threshold, so after the stash return pass of the last such command no
bank rises above the threshold, and a bank is chosen only while it is above it.
Every move out of a bank above the start threshold lowers the total excess over
that threshold by one. A scan whose bank is at or below the start threshold, either
the one under way when the last such command ended or one that a move has taken
down to the threshold, can go on moving entries until the bank reaches the stop
threshold or the scan ends, and that bank is never chosen again. Moves are
therefore bounded, and so are stash return placements, at most STASH_DEPTH after
the last such command. After each event that empties the set of tried banks, every
scan that starts and moves nothing makes its bank tried, so at most 16 of them come
before the next event or the disarm. The number of scans is therefore bounded too,
and no entry moves back and forth.

mover_active (STATUS[1]) is 1 while relocation is armed, or a command is ending, and
some bank is above the start threshold. A command's snapshot therefore shows 1
whenever a bank is above the start threshold, even when no move is possible, and
shows the end of relocation only when no bank is left above it.

A move is one mover operation. It writes the new copy before it clears the old one,
and the clear compares the key, so a lookup finds the key in at least one place
throughout and no APB update falls between the two writes. The interface document
gives the cycle argument.

Counters
~~~~~~~~

The fill counts follow the mover's own writes exactly. A slot whose key codeword has
become uncorrectable stays counted, since it stays occupied. The error counters
(16 bits, saturating, cleared only by the core reset) count bank accesses: every
lookup access and every mover access whose read found a correctable error in any of
the eight codewords adds one to the correctable count, and likewise for
uncorrectable errors. The counts that a command's snapshot takes include the reads
of that command.

Load
----

The displacement depth is chosen with the reference model's fill run (model/fill.py),
which inserts random keys into an empty full-size table, with random results and
relocation off, until the first insert fails. The load is the share of the 16,384
table slots in use just before the insert in question.

.. list-table:: Fill run, python3 model/fill.py (seeds 1 to 5, DEPTH_MAX 32, STASH_DEPTH 16)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - seed
     - first stash use
     - first failure
     - displacements
     - longest walk
   * - 1
     - 91.13%
     - 93.79%
     - 1,022
     - 32
   * - 2
     - 92.34%
     - 94.20%
     - 1,019
     - 32
   * - 3
     - 87.77%
     - 93.10%
     - 953
     - 32
   * - 4
     - 90.61%
     - 94.40%
     - 1,043
     - 32
   * - 5
     - 89.93%
     - 94.04%
     - 1,006
     - 32

Seeds 6 to 20 (python3 model/fill.py --seeds 6 ... 20) fail first between 93.37%
and 94.53%. Random inserts therefore fail only above 90% load, with a margin of 3.1
points at worst. The first stash use is more spread (76.93% to 92.34% over seeds 1
to 20), because a walk that returns to a slot it has already visited stops at once,
and the stash absorbs such early failures. The depth was set to 32 while the stash
was planned at eight entries: with DEPTH_MAX = 16 and STASH_DEPTH = 8
(python3 model/fill.py --depth 16 --stash-depth 8) the first failure came at 89.86%
on seed 1. With the 16-entry stash, DEPTH_MAX = 16 (python3 model/fill.py --depth 16
--seeds 1 ... 20) would fail first between 91.20% and 92.69%, a margin of 1.2 points,
so the depth stays 32.

A walk of depth 32 costs the mover at most 130 bank accesses for one INSERT: two
lookups, two accesses a step, and two a step to execute. A command may also wait
for a stash return pass already running, at most three accesses for each of the 16
entries, so the worst command makes 130 + 48 = 178 accesses. From one request to the
next an access takes at most 42 cycles: up to 33 until its grant (32 cycles before
the request becomes urgent, and the grant, which no busy flag can block because only
the mover's own write raises the flag of its bank), 8 to the response, and one to
present the next request. Within such a command the mover's sequencer adds at most
five cycles between a response and the next request (hashing, victim choice, the
next stash entry), 258 cycles over these accesses. The worst command therefore ends about 7,740 cycles
(9.7 us) after it starts in the core, and the two crossings of the handshake add
about 0.1 us, within the bound of 10 us that the interface document states. Without
contention the same INSERT takes about 1,500 cycles (1.9 us).

Bench workload
--------------

The workload run measures the sustained rate and gives the activity for power.

1. Preload: the 256 INSERTs of tests/cases/preload.hex (random keys, result =
   key[25:0] ^ key[51:26]).
2. THRESHOLD is set to start 15 and stop 13 (the mean fill is 16 a bank) and sent
   with a STATUS command. Since the preload fills the north row first, the north
   banks hold 26 to 36 entries and the mover relocates for the whole traffic window
   (the reference model needs over 7,000 bank accesses to finish).
3. Traffic: 4,000 cycles with a key offered on both lanes in every cycle. Each key is,
   with probability 1/4, the heavy-flow key (one fixed preloaded key), otherwise with
   probability 1/2 a random preloaded key, otherwise a random key that is not in the
   table. The results are always taken.
4. FIGURE keys_per_cycle is the number of keys accepted divided by the cycles from
   the first accepted key to the last. Its bar is 1.8.

Reset and initialisation
------------------------

rst_n resets the core domain and presetn the APB domain. Each is asserted
asynchronously and released through its own lkup_reset_sync (two flops on its own
clock), and test_mode = 1 passes the pin straight through. Every other register has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
Each unit registers its reset once, so the logic leaves reset two to three edges after
the pin rises. key0_ready, key1_ready, res0_valid and res1_valid are ANDed with the
asynchronously asserted core reset, and pready with the APB reset, so a reset between
two edges completes no transfer at the next edge. rst_n must be held low for at least
8 clk cycles, presetn for at least 4 pclk cycles.

While the tiles are in reset both busy flags of each tile are high. After release
each bank writes all 256 words of its four SRAMs with zeros (valid 0, correct check
bits), one word a cycle, and its busy flag falls one edge after its last
initialisation write. It must not fall before that write, or a request could meet
it (section Model checking). core_ready rises when all 16 busy flags have fallen once
since the reset, and key0_ready and key1_ready rise with it, 256 to 300 cycles after
rst_n rises. The mover's state resets with the core: fill counts and error counters
0, stash empty, LFSR 16'hACE1, first displacement north, relocation armed with bank 15
as the bank last taken, no scrub pending.

What each domain sees when the other is reset alone is given in the interface
document, section Resets.

Clock domain crossing
---------------------

The two clocks meet only in lkup_apb. A command crosses with a four-phase handshake:

1. The CMD write loads the command (op, inject, key, result, location, thresholds)
   into the crossing copy, a set of pclk registers apart from the APB registers, and
   the APB side then raises req. If the synchronised core_ready is 0, it raises no
   req and ends the transfer with pslverr after two wait states.
2. The core side sees req through a two-flop lkup_sync, copies the command into clk
   registers and starts the mover, or, if core_ready is 0, answers with an error
   acknowledge and starts nothing.
3. When the mover ends, the core side loads its response and snapshot registers and
   raises ack.
4. The APB side sees ack through a two-flop lkup_sync, copies the response and
   snapshot into pclk registers, ends the transfer with pready (pslverr = the error
   flag of the acknowledge) and drops req.
5. The core side sees req low and drops ack. The APB side raises a new req only when
   it sees ack low.

Idle is req and ack both low, so a reset of either side returns it to idle without
creating an edge. Every field that crosses with req or ack is held stable for as long
as the other side can take it, whatever either reset does, so the fields cross
without synchronisers, and the paths from them to the other domain are constrained
to one clk period. core_ready, registered in the core and therefore low during the
core reset as well as during initialisation, is synchronised into pclk by lkup_sync.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - field
     - held by
     - stable until
   * - op, inject, key, result, location, thresholds
     - the crossing copy (pclk), which has no reset
     - the next CMD write
   * - error flag of the acknowledge
     - a clk register without reset, loaded when the core takes or refuses a request
     - the next request that the core takes or refuses
   * - response and snapshot
     - clk registers without reset, loaded when the mover ends a command
     - the end of the next command

The core can still take a request for up to three clk cycles after req has fallen.
presetn drops req but cannot reach the crossing copy, so a request that the core
takes in those cycles runs with the fields of the command that presetn cut off.
Because presetn is held low for at least 4 pclk cycles, no CMD write can load the
copy in that time. A CMD write that waits behind a request cut off by a core reset
loads the copy while that req is still high, but a core that is not ready takes no
request and only refuses it, which uses no field.

The APB side can still take ack for up to three pclk cycles after it has fallen. A
core reset drops ack but leaves the error flag as it is, and after the reset the core
refuses a request only once 31 clk cycles have passed since its registered reset was
released. A new error acknowledge therefore comes at least 40 clk cycles after the ack
that the reset cut off, by which time the APB side has taken that ack or let it go.
The response and snapshot registers are loaded when the mover ends a command, before
ack rises. The next command needs a new request, which the APB side raises only after
it has seen that ack low, or after a core reset needs core_ready, which comes at least
256 clk cycles later.

presetn during a command drops req before ack. The core side keeps a flag that req
fell while the mover was busy. It lets the running operation finish, raises no
acknowledge for it, and returns to idle, and a request that is high when it is idle
again is a new command. Without that flag the old command's acknowledge would end
the next command, which would then be lost.

rst_n during a command resets the core side (ack 0). The APB side sees the
synchronised core_ready fall and ends the pending transfer at once with pslverr, unless
an acknowledge of the finished command is already crossing, which ends it normally with
the command's status while the reset clears the table. It keeps req high until an
acknowledge arrives, normally the error acknowledge of the initialising core, and
only then drops req and waits for ack low. A CMD write in the meantime waits with
pready low until the handshake is idle. Without this a late error
acknowledge could end the next command. A request that the core sees before
core_ready is answered with an error acknowledge, so a command written while the
core is in reset or initialising ends with pslverr and has no effect.

Clock gating and scan
---------------------

Every register with an enable and eight or more bits is clocked through
lkup_clock_gate (ICGx1_ASAP7_75t_R), whose test enable is scan_en. The SRAM clocks run
free, because the macros gate internally on ce_in.

Full scan is inserted by the flow: the flops are swapped to scan flops and stitched
by placement. Each tile has four chains on scan_in[3:0] and scan_out[3:0]. The top
links the 32 tile chains and its own flops into 16 chains on scan_in[15:0] and
scan_out[15:0], each in one clock domain: chains 0 to 14 hold the clk flops, and
chain 15 the pclk flops of lkup_apb. A synchroniser's first stage is followed in its
chain by its own second stage and never ends a chain, so its output drives only that
flop. The reset synchronisers' flops keep their asynchronous clear and are left out
of the chains, and test_mode bypasses them. Scan shift runs at 100 MHz on both clocks
with scan_en = 1 and test_mode = 1.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - tile
     - 165 x 130 um = 21,450 um2
   * - SRAMs of a tile
     - 4 x 16.72 x 84 + 4 x 16.72 x 42 = 4 x 1,404 + 4 x 702 = 8,427 um2 (39%)
   * - tile logic
     - 20,000 cells, about 2,600 um2 after synthesis (12%)
   * - tile starting utilisation
     - (8,427 + 2,600) / 21,450, about 52%
   * - die width
     - 4 x 165 + 3 x 10 channels + 2 x 6 margins = 702 um
   * - die height
     - 2 x 130 + 80 spine + 2 x 6 margins = 352 um
   * - die
     - 702 x 352 um = 0.247 mm2, aspect 2.0
   * - spine
     - 690 x 80 um, the top's cells at 4 to 5% of its area

The two rows of four tiles stand either side of the spine, and the north row is
placed MX so that every tile's pin edge faces the spine. The plain channels between
tiles are 10 um wide (at most 12). The spine height is set by routing. About 1,500
wires run along its middle: the requests (100 bits) and responses (92 bits) of the
eight western banks, which meet the matcher and the merge near the centre. The
horizontal layers M4 (48 nm pitch) and M6 (64 nm) give about 2,900 tracks in 80 um,
so the spine is about half full.

In the tile's own frame the pin edge is north. The eight SRAMs stand in one row along
the south edge in six columns: key 0, key 1 and the stacked result pair of bank 0 in
the west half, and the mirror image for bank 1 in the east half. The columns are R0
or MY so that pin edges (M4, on the macro's west side in R0) face each other across
three pin channels of about 21 um. The logic fills the 46 um band between the SRAM
row and the pin edge. Signal pins are on M5 on the north edge, bank 0's in the west
half and bank 1's in the east half, with clk, rst_n and the scan pins at the centre.

Keys enter at the west end of the spine and results leave at its east end. The key
port registers stand within 20 um of the west pins and the result port registers
within 20 um of the east pins. APB, clocks, resets and test pins are on the south
edge at the mouth of the channel between u_tile_s1 and u_tile_s2, and reach the spine
up that channel.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 50 30

   * - side
     - pins
     - count
   * - west
     - key0_valid, key0_data, key1_valid, key1_data, key0_ready, key1_ready
     - 132
   * - east
     - res0_valid, res0_data, res1_valid, res1_data, res0_ready, res1_ready
     - 74
   * - south
     - clk, rst_n, pclk, presetn, APB (81), scan_en, test_mode, scan_in, scan_out
     - 119

Layers and power
----------------

The tiles route on M1 to M6 and the top on M1 to M7. One M7 track in three across
the whole outline belongs to the chip top and carries nothing of this block. M8
(horizontal) and M9 (vertical) carry only power. M7 carries no power straps, because a
strap of M7's next legal width (0.16 um) with its spacing would cover a chip track.

The tile grid has M1 rails, M5 and M6 straps, and denser M5 straps over the SRAMs that
reach their M4 power pins. The tile's M6 straps are its power pins and are symmetric
about its mid-height, so the top's M8 straps land on them through M7 via stacks in
both orientations. Those stacks stand on the top's own M7 tracks. Power enters from
bumps at a 50 um pitch on each rail, and the feed points of the IR analysis are the
M9 strap points under each 16 um bump pad. In the base revision no top signal uses M7
over the north row.

The static IR-drop limit of 2% per rail is shared between the levels, whose drops
add: 0.4% in the tile and 1.6% at the top.

.. list-table:: SRAM power at 800 MHz (estimates, abstract macro models)
   :header-rows: 1
   :widths: 22 20 26 16 16

   * - macro
     - taken as
     - Liberty gives
     - macro_mw adds
     - a tile
   * - fakeram_256x128
     - 5 mW
     - 2 x 1.345 pJ x 800 MHz + 0.13 mW = 2.3 mW
     - 2.7 mW
     - 4 x 5 = 20 mW
   * - fakeram_256x64
     - 3 mW
     - 2.3 mW
     - 0.7 mW
     - 4 x 3 = 12 mW

The SRAM clocks run free, so the Liberty clock power is counted in every cycle and
power.macro_mw adds only the difference to the stated figure. Adding the full 5 mW
and 3 mW on top of the Liberty figure would give 50 mW of SRAM power a tile instead
of 32 mW, and break the top's IR budget. The SRAM band of a tile (165 x 84 um) draws
about 2.3 W/mm2 against the tile's mean of about 1.8 W/mm2, so the straps over the
SRAMs are denser.

Each tile draws 32.4 mW, which is 46 mA on each rail at 0.7 V, and the eight tiles
draw 370 mA of the top's 377 mA. The IR analysis puts a tile's current into each of
its M6 straps at the tile's centre, so every tile strap needs its own M8 strap and
via stacks close to that point. The top grid is sized from that current.

.. list-table:: Top grid above M6
   :header-rows: 1
   :widths: 18 30 52

   * - element
     - size
     - reason
   * - M8 straps
     - 1.6 um, 5.4 um pitch a rail
     - one over each tile M6 strap of its net, 1.1 um apart, above M8's 1.0 um
       spacing for wide metal. At a 10.8 um pitch half of the tile straps had no
       stack of their own and the drop was 3.0%.
   * - M6 to M8 stacks
     - three V6 and three V7 cuts, 78 nm apart, every 1.92 um
     - 5.5 ohm a stack against 16.4 ohm for one cut each, which carried up to
       0.9 mA next to a tile's centre. The cut pitch keeps the V6 and V7 spacing
       (45 and 46 nm), and the stacks stand on the top's own M7 tracks.
   * - M9 straps
     - 3.0 um, 10 um pitch a rail
     - 0.13 ohm/um, spreading each bump's 4 to 5 mA to the M8 straps beside it
   * - feed points
     - M9 under each 16 um pad, 50 um bump pitch a rail
     - as the chip provides them

The IR analysis of the grid alone with the tiles' recorded power (OpenROAD's
analyze_power_grid with the sign-off layer resistances, the top's own 4 mW left out)
gives 3.03% on VDD for the grid of top-route-3, 1.57% with M8 at the 5.4 um pitch,
1.26% with the three-cut stacks as well, and 1.12% on VDD and 1.05% on VSS with the
wider M9 straps (run top-grid-1). These figures rest on the abstract SRAM models and
are estimates.

Timing budgets
--------------

The SS corner (0.63 V, 100 C) with 5% OCV sets setup, and hold is also met at FF.
The setup uncertainty is 38 ps and the hold uncertainty 8 ps.

.. list-table:: Port budgets, func mode, clk 1,250 ps
   :header-rows: 1
   :widths: 30 20 20 30

   * - port
     - external delay
     - left inside
     - path inside
   * - key data and valid
     - 500 ps in (ECO 688)
     - 712 ps (ECO 524)
     - pin to key port register
   * - keyN_ready
     - 563 ps out
     - 649 ps
     - ready register and reset gate to pin
   * - result data and valid
     - 500 ps out (ECO 625)
     - 712 ps (ECO 587)
     - result port register to pin
   * - resN_ready
     - 563 ps in
     - 649 ps
     - pin to the enables and input selects of the result port and skid registers
   * - APB
     - 5 ns in and out
     - 4.96 ns
     - pclk, 10 ns

Every tile port except the busy flags is registered on both sides of the boundary.
The tile budgets are 400 ps input delay and 400 ps output delay. The busy flags leave
a flop at the tile pin with 900 ps output delay and enter the matcher with no
register, so the top keeps about 0.8 ns for the spine wire and the grant. The top
balances each tile's clock pin early by the tile's own insertion delay, and about
3,000 short boundary paths depend on that for hold, so the top keeps room for hold
buffers at the tile pins. The tile's Liberty views are written one corner a session
from an SDC without set_driving_cell. Flat timing over both levels is checked by the
project's own OpenSTA script. SLVT cells are at most 35% of each level's cells.

The SRAMs have a typical timing view only (218 ps clock to output, 50 ps setup), so
their figures are estimates and they are derated by 10% in the constraints.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 10 36 40 14

   * - level
     - unit
     - function
     - cells
   * - top
     - lkup_key_port (x2)
     - key port registers and skid buffer
     - 400
   * - top
     - lkup_hash (x2)
     - both hashes of one lane
     - 600
   * - top
     - lkup_queue
     - eight entries, equal-key flags
     - 2,200
   * - top
     - lkup_matcher
     - grants and busy state
     - 800
   * - top
     - lkup_bank_port (x16)
     - launch and capture registers
     - 6,400
   * - top
     - lkup_stash
     - STASH_DEPTH entries, three compare ports (estimate for eight entries)
     - 3,400
   * - top
     - lkup_mover
     - commands, displacement, counters, relocation, scrub
     - 3,500
   * - top
     - lkup_merge, lkup_reorder
     - merge, 32-entry reorder buffer, result ports
     - 3,600
   * - top
     - lkup_apb
     - registers, handshake
     - 1,000
   * - top
     - wrappers
     - reset synchronisers, synchronisers, clock gates
     - 200
   * - tile
     - lkup_bank (x2)
     - request register, SRAMs, correction, compare, read-modify-write
     - 9,000 each
   * - tile
     - lkup_tile
     - two banks, busy flags
     - 2,000

The mover's estimate includes a 32-entry walk list with its repeat compare (about
1,000 cells). The planned sizes are 20,000 cells a tile and 18,000 at the top, about
178,000 placed with the 64 SRAMs, and the top's units add up to about 22,000 on the
estimate above. STASH_DEPTH (planned 8, accepted 4 to 16, about 400 cells an entry)
is set at the first synthesis to the value that brings the total nearest 178,000.
The first synthesis gave 13,006 cells a tile and 35,108 at the top with the tiles
as black boxes and eight stash entries, about 139,000 in all, so the deepest allowed
stash comes nearest and STASH_DEPTH is 16 (38,233 at the top). Placed counts include SRAM hold buffers, the clock
tree and repair, which the stash cannot offset, so each level's placed count is then
compared with its estimate and the planned size is corrected where it differs. The
first placement gave 13,326 cells a tile against the estimate of 20,000, and 41,030
at the top against 18,000. The records are in runs/.

Verification
------------

The reference model (model/lkup_model.py) implements the hashes, the codes, the table
as stored codewords, the stash and every mover algorithm above, access by access, so
that status codes, locations and counts match the RTL when a sequence is run from
reset. model/cases.py writes the command files in tests/cases from it, and
model/test_model.py checks the model (python3 -m pytest model).

The self-checking testbench (tb/lkup_tb.sv) tests lkup_top with the tiles where they
stand. Its workload run prints FIGURE keys_per_cycle (bar 1.8), and every run that
sends a key into an idle engine prints FIGURE idle_latency_cycles (bar 13). Sign-off
is the installed signoff command at each level. The project's own scripts cover scan
shift through every chain, a four-state Icarus run, flat timing, and the targets that
signoff does not measure (SLVT share, utilisation, channel width, the chip's M7 tracks
and pin sides).

Model checking
--------------

Two Murphi models in model/murphi check the table updates. ``make model`` runs them
(rumur, C compiled with -O2 -mcx16, two threads), and ``make -k -C model/murphi
broken`` runs five variants, each with one rule broken, which must fail.

table_protocol holds the mover's operations (INSERT with a displacement walk, DELETE,
a relocation move, a stash return) as request and response messages to the banks,
against a concurrent lookup. A message that a state does not expect is an error.
bank_pipeline holds the matcher, bank ports, tiles, stash, mover, queue and reorder
buffer edge by edge, with the offsets of sections Lookup pipeline and Bank scheduling
and write protection.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - model
     - checks
   * - table_protocol
     - Every key that no operation is changing has a copy with its result, and with
       the mover idle exactly one. A lookup returns a value that its key held at some
       moment between its start and its bank read. Every mover step accepts only the
       response it waits for. From every state the mover can return to idle.
   * - bank_pipeline
     - No SRAM edge carries both a read and a write. No mover read reaches a bank
       before the mover's own earlier write to it. The merge of the stash outcome
       and both bank reads equals a value that the key held between its acceptance
       and its bank read. The queue and the reorder buffer never overflow. Every
       accepted key leaves the result port and the mover can return to idle.

Both models are cut to the smallest size at which requests collide. table_protocol
has four buckets of one slot, a one-entry stash, four keys and DEPTH_MAX = 2, so
an INSERT ending FULL is not reached. It leaves out SEARCH, READ_SLOT, STATUS and
scrub, which write nothing or write back what they read, and uncorrectable
codewords, fill counts and thresholds, so relocation and stash return may pick any
entry. bank_pipeline has a queue of two and a reorder buffer of three, one stored
key and one that is never stored, two initialisation writes instead of 256, and a
mover request that may become urgent at any edge in place of the count of 32. A
reset during traffic is not modelled.

.. list-table:: make model
   :header-rows: 1
   :widths: 30 25 20 25

   * - model
     - states
     - time
     - outcome
   * - table_protocol
     - 3,185,999
     - 48 s
     - pass
   * - bank_pipeline
     - 949,409
     - 35 s
     - pass

What the models found follows, together with the rules that their writer had to
decide where the plan left them open:

* A stash return invalidates its stash entry at G + 6 or later, G being the grant of
  its table write. The model uses G + 8 and the RTL G + 9. At G + 5 a lookup granted
  at G + 5 misses the key (variant broken-stash-clear).
* keyN_ready must count the keys in the key port register as well as the queue and
  the reorder buffer. Counting the queue alone overflows it when the queue's banks
  are blocked for a cycle by an urgent mover while two keys sit in the key port
  register (broken-ready).
* Both banks of a lookup are read at the same edge, and its stash compare is no later
  than that edge. The RTL reads both banks at G + 3 and compares the stash in the
  cycle after the grant.
* A tile's busy flag falls no earlier than the edge of its last initialisation write.
  The RTL lets it fall one edge later.
* The write timing has no slack. An SRAM write at G + 8 (broken-write-edge) or
  G + 10, a busy flag loaded at G + 4 or G + 6 (broken-busy-register), or an SRAM
  read at G + 4 each puts a lookup read on the write edge.
* A relocation writes the new copy before it clears the old one (broken-clear-first
  loses the key).

The counterexamples of the variants give four bench cases, run from reset with the
results always taken, each ending with every accepted key answered once and in
order. They run in the bench as +test=murphi (M1 to M4), and the grant schedule and
the ready rule are also checked edge by edge in +test=repeat_key.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - case
     - variants
     - sequence
   * - M1
     - broken-clear-first
     - Two keys inserted in different buckets of one north bank, with different
       south banks, then thresholds start 1 and stop 0. The two keys are sent
       alternately on both lanes every cycle, with STATUS commands, until FILL of
       that bank reads 0. Every result hits, and SEARCH then finds both keys in the
       south row.
   * - M2
     - broken-write-edge, broken-busy-register
     - One key on both lanes every cycle while it is inserted, deleted, inserted and
       updated, so that the mover becomes urgent and lookups are granted at every
       edge round each write. The lkup_bank assertion never fires, and the key's
       results change once for each command, never back.
   * - M3
     - broken-stash-clear
     - stash.hex up to its first FULL, then the first stashed key on both lanes
       every cycle while a DELETE of a table key of its buckets starts the stash
       return. Every result hits, STASH_COUNT falls to 15, and SEARCH finds the key
       in a bucket.
   * - M4
     - broken-ready
     - 300 cycles of two distinct keys a cycle whose north banks are all one bank,
       half of them stored, with an INSERT to that bank during the run. keyN_ready
       falls, and no key is lost or answered twice.

ECO revision
------------

The action-table neighbour moves north of the engine in the chip's next floorplan. The
result lanes move to the east half of the north edge, the key input delay rises from
500 to 688 ps and the result output delay from 500 to 625 ps. The RTL, latency and
throughput stay as they are, the tiles stay as signed off, and the top's clock tree
and flops are frozen, so no flop is added. Up to 3% of the top's cells may be added,
resized or moved.

The result nets run from the east-end port registers north on M7 over u_tile_n3, which
the base revision leaves free, to pins on the north edge about 150 um away. The key
paths keep 524 ps after the new input delay, and the result paths 587 ps, for buffers
on that route. The ECO is a script on the base top's routed database, with its own
sign-off configuration, a frozen table and its own port targets.
