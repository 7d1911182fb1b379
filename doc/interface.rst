Interface
=========

lkup_top takes up to two keys a cycle on two key lanes, looks each key up in a
table of 16,384 entries and a 16-entry stash, and returns one result for
every key on two result lanes, in the order in which the keys arrived. The key
and result lanes run on clk. The table is written and read through an APB slave
on pclk, which is asynchronous to clk. Every rule in this document is seen at
the ports of lkup_top, and the testbench checks against it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 800 MHz
   * - rst_n
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - key0_valid, key1_valid
     - in
     - 1
     - clk
     - a key is offered on the lane
   * - key0_data, key1_data
     - in
     - 64
     - clk
     - key and context (table below)
   * - key0_ready, key1_ready
     - out
     - 1
     - clk
     - the engine takes keys (the two lanes always carry the same value)
   * - res0_valid, res1_valid
     - out
     - 1
     - clk
     - a result is offered on the lane
   * - res0_data, res1_data
     - out
     - 35
     - clk
     - hit, result and context (table below)
   * - res0_ready, res1_ready
     - in
     - 1
     - clk
     - the receiver takes the result
   * - paddr
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - APB control
   * - pwdata
     - in
     - 32
     - pclk
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - read data
   * - pready
     - out
     - 1
     - pclk
     - transfer ends
   * - pslverr
     - out
     - 1
     - pclk
     - transfer failed, valid with pready
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - test_mode
     - in
     - 1
     -
     - scan mode: the internal resets follow rst_n and presetn directly
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and connected by the flow

In functional mode scan_en and test_mode are 0.

Key lanes
---------

A key transfer on lane N completes at a rising clk edge at which keyN_valid and
keyN_ready are both 1. key0_ready and key1_ready come from one register and are
always equal. keyN_ready does not depend on keyN_valid, and the engine does not
require keyN_valid to be held until the key is taken. A key may be sent on lane 1
without one on lane 0.

Keys are numbered in arrival order. Of two keys accepted at the same edge, the key
on lane 0 is the older. keyN_ready falls when keys back up inside the engine,
because the result lanes are held back or keys wait in the queue for their banks.
It is loaded a cycle ahead and counts every key that may still arrive, so it can
fall while there is room for a few more keys. No accepted key is dropped while rst_n
is high, and every accepted key gets exactly one result.

.. list-table:: keyN_data
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:56]
     - context, returned unchanged with the result
   * - [55:8]
     - MAC address
   * - [7:0]
     - bridge domain

The 56-bit key is keyN_data[55:0]. The engine treats it as one number and does not
interpret its fields.

Result lanes
------------

res0 carries the oldest result that has not been taken and res1 the next one. The
lanes obey these rules:

* res0 is taken at an edge where res0_valid and res0_ready are both 1.
* res1 is taken at an edge where res1_valid, res1_ready, res0_valid and res0_ready
  are all 1. res1_ready is ignored at any edge where res0 is not taken.
* When res0 is taken and res1 is not, the result on res1 moves to res0 after that
  edge, and res1 offers the next result if there is one.
* res1_valid is never 1 while res0_valid is 0.
* A result that is offered and not taken stays on its lane with the same data,
  except for the move from res1 to res0 above.

The receiver therefore sees results in arrival order whatever it does with the two
ready inputs. res0_ready and res1_ready may change in any cycle and need not be
related.

.. list-table:: resN_data
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [34]
     - hit
   * - [33:8]
     - result, 0 when hit is 0
   * - [7:0]
     - context of the key

hit is 1 when the key is stored in the table with a key codeword and a result
codeword that are both free of uncorrectable errors, or when it is stored in the
stash. The result is then the stored 26-bit result, after correction of a
single-bit error. A key whose stored result codeword has an uncorrectable error
misses (hit 0, result 0). A key whose stored key codeword has an uncorrectable
error is never recognised, so it also misses.

Latency and throughput
----------------------

Edges are counted from the edge that accepts a key (edge 0). A key accepted by an
idle engine has its result offered from edge 11 on: resN_valid is high in the
cycle after edge 11, and the result can be taken at edge 12 at the earliest. The
idle latency is 11 cycles, and the specification's limit is 13. Two keys accepted
at the same edge by an idle engine appear together on res0 and res1 when they are
equal or need four different banks.

Contention for a bank adds whole cycles in the queue. With results always taken
the engine accepts two keys at every edge for as long as the keys spread over the
banks. The same key sent on both lanes, or on consecutive lanes, is also accepted
at two keys an edge, because a key equal to the key accepted just before it shares
that key's table read. The sustained rate on the bench workload, which is stated in
the specification, is at least 1.8 keys a cycle.

APB
---

The slave follows the AMBA APB protocol with pready and pslverr, without pprot and
pstrb. A transfer is a setup cycle (psel 1, penable 0) followed by access cycles
(psel 1, penable 1) until pready is 1. A register read or write has no wait state:
pready is 1 in the first access cycle. The read data is taken at the end of the
setup cycle, and prdata, pready and pslverr come from pclk flops loaded then, so no
path runs from an APB input to an APB output. A transfer whose setup cycle is one
of the first three pclk cycles after presetn rises can have up to three wait states
while the internal reset is released. A write to CMD starts a command and ends only when the command
has ended, so pready stays low while the command runs.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - CMD
     - W
     - 0
     - [2:0] op, [7:4] inject (a write starts the command, a read returns 0)
   * - 0x004
     - STATUS
     - R
     - see text
     - [0] core_ready, [1] mover_active
   * - 0x008
     - KEY_LO
     - RW
     - 0
     - [31:0] key[31:0]
   * - 0x00C
     - KEY_HI
     - RW
     - 0
     - [23:0] key[55:32]
   * - 0x010
     - RESULT
     - RW
     - 0
     - [25:0] result
   * - 0x014
     - LOCATION
     - RW
     - 0
     - [3:0] bank, [15:8] bucket, [17:16] slot
   * - 0x018
     - THRESHOLD
     - RW
     - 0x0400_0400
     - [10:0] start, [26:16] stop
   * - 0x01C
     - CMD_STATUS
     - R
     - 0
     - [2:0] status, [3] in stash, [7:4] bank, [15:8] bucket, [17:16] slot,
       [23:20] stash index, [24] slot valid
   * - 0x020
     - RD_KEY_LO
     - R
     - 0
     - [31:0] key[31:0]
   * - 0x024
     - RD_KEY_HI
     - R
     - 0
     - [23:0] key[55:32]
   * - 0x028
     - RD_RESULT
     - R
     - 0
     - [25:0] result, [31] hit
   * - 0x02C
     - ERR_COUNT
     - R
     - 0
     - [15:0] correctable, [31:16] uncorrectable
   * - 0x030
     - STASH_COUNT
     - R
     - 0
     - [4:0] stash entries in use
   * - 0x040 + 4g
     - FILL[g]
     - R
     - 0
     - [10:0] entries in bank g, for g = 0 to 15

Bits not listed read as 0 and ignore writes. A write to a read-only register is
ignored and ends without error. An access to any address not in the map ends with
pslverr 1, has no effect and reads 0. The reset column gives the value after
presetn.

Banks are numbered g = 0 to 7 in the north row and g = 8 to 15 in the south row.
A bank holds 256 buckets of four slots, numbered 0 to 3.

STATUS[0] is the core's readiness (out of reset and initialised), synchronised to
pclk and not stored, so it follows the core with a delay of up to three pclk
cycles, also after presetn. STATUS[1] and registers ERR_COUNT, STASH_COUNT and FILL
are snapshots (see Snapshots below), and STATUS[1] is 0 after presetn.

Commands
~~~~~~~~

The command takes its operands from KEY_LO, KEY_HI, RESULT and LOCATION as they
stand when CMD is written. The core also takes a copy of THRESHOLD with every
command, and this is the only way in which new thresholds reach the mover.

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 60

   * - op
     - command
     - operands
     - action
   * - 0
     - INSERT
     - key, result, inject
     - stores the key with the result, or replaces the result of a stored key
   * - 1
     - DELETE
     - key
     - removes the key from the table or the stash
   * - 2
     - SEARCH
     - key
     - finds the key and reports its result and location
   * - 3
     - READ_SLOT
     - LOCATION
     - reads one slot of the table
   * - 4
     - STATUS
     - none
     - loads the thresholds and the snapshots, with no table access
   * - 5 to 7
     - reserved
     - none
     - no table access and status 7, but takes THRESHOLD and arms relocation like
       every command

.. list-table:: Status codes, CMD_STATUS[2:0]
   :header-rows: 1
   :widths: 6 14 80

   * - code
     - name
     - meaning
   * - 0
     - INSERTED
     - INSERT stored a new key in the table
   * - 1
     - UPDATED
     - INSERT found the key in the table or the stash and replaced its result
   * - 2
     - STASHED
     - INSERT found no room in the table and stored the new key in the stash
   * - 3
     - FULL
     - INSERT found no room in the table or the stash, and nothing changed
   * - 4
     - FOUND
     - SEARCH found the key, or DELETE removed it
   * - 5
     - NOT_FOUND
     - SEARCH or DELETE did not find the key
   * - 6
     - OK
     - READ_SLOT read a slot whose codewords have no uncorrectable error, or
       STATUS ended
   * - 7
     - ERROR
     - SEARCH or READ_SLOT met an uncorrectable codeword in the slot, or the op
       was reserved

The exact algorithms of the commands, which decide where a new key goes and so the
location that a command reports, are in the specification, section Mover. A
command ends within 1,000 pclk cycles (10 us) of its CMD write when the core is
ready, whatever the key traffic and the mover's background work.

On an idle engine (core ready, no key traffic, no background work, and a table with
room in the key's buckets), the CMD write ends within the wait states below. The
bench measured 10 to 11 (INSERT, DELETE), 9 (SEARCH), 8 (READ_SLOT) and 6 to 7
(STATUS) with clk periods from 1.17 to 1.33 ns, in run +test=apb_basic.

.. list-table::
   :header-rows: 1

   * - command
     - wait states, at most
   * - INSERT, DELETE
     - 13
   * - SEARCH, READ_SLOT
     - 12
   * - STATUS, reserved ops
     - 9

Registers after a command
~~~~~~~~~~~~~~~~~~~~~~~~~

Every command that the core executes loads CMD_STATUS, RD_KEY_LO, RD_KEY_HI,
RD_RESULT and the snapshots when it ends. Location fields that a row below does not
name are 0. A table location sets bank, bucket and slot with in stash 0. A stash
location sets in stash 1 and the stash index. RD_KEY holds the key of the command
(KEY_HI and KEY_LO as sent), except after READ_SLOT, where it holds the key of the
slot. RD_RESULT[31] (hit) is 1 only after a SEARCH that ends FOUND.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - command
     - status
     - location
     - RD_RESULT
   * - INSERT
     - INSERTED
     - where the key was written
     - 0
   * - INSERT
     - UPDATED
     - where the key is stored
     - 0
   * - INSERT
     - STASHED
     - stash entry written
     - 0
   * - INSERT
     - FULL
     - none
     - 0
   * - DELETE
     - FOUND
     - where the key was stored
     - 0
   * - DELETE
     - NOT_FOUND
     - none
     - 0
   * - SEARCH
     - FOUND
     - where the key is stored
     - hit 1, stored result
   * - SEARCH
     - ERROR
     - where the key is stored
     - hit 0, stored result bits without correction
   * - SEARCH
     - NOT_FOUND
     - none
     - 0
   * - READ_SLOT
     - OK or ERROR
     - LOCATION, with slot valid
     - hit 0, result of the slot
   * - STATUS
     - OK
     - none
     - 0
   * - reserved
     - ERROR
     - none
     - 0

READ_SLOT returns each codeword after correction. A codeword with an uncorrectable
error is returned as stored, without correction, and the status is then ERROR.
Slot valid is the stored valid bit, and it reads 1 for a slot whose key codeword is
uncorrectable. An empty slot reads as valid 0, key 0 and result 0.

pslverr
~~~~~~~

pslverr is 1, together with pready, in these cases and no other:

* an access to an address that is not in the map (no effect, reads 0)
* a CMD write while the core is in reset or has not finished its initialisation
  (the command has no effect, and the write ends after two wait states, or later if
  it waits behind a command that a core reset cut off, see Resets)
* a CMD write during which the core is reset (the table is cleared by that reset).
  A core reset that comes after the core has finished the command, less than two
  pclk cycles and two clk cycles before pready rises, can let the write end
  normally with the command's status. The reset then clears the table.

When pslverr is 1 for a command, CMD_STATUS, the RD registers and the snapshots
keep their old values.

Snapshots
~~~~~~~~~

STATUS[1], ERR_COUNT, STASH_COUNT and FILL[0] to FILL[15] are taken in the core when
a command ends, and show the state at that moment. They change only when a command
ends without pslverr, and presetn sets them to 0. Work that the mover does between
commands (scrub, stash return, relocation) therefore shows only in the snapshot of
the next command. While background work is pending and no command waits, the mover
makes a bank access at least every 80 clk cycles. STATUS is the command to use for a
fresh snapshot.

STATUS[1] (mover_active) is 1 when relocation is armed and some bank holds more
entries than the start threshold. The command that loads the snapshot arms
relocation as it ends, so STATUS[1] reads 1 after any command while some bank holds
more entries than the start threshold, even when no move is possible. The end of
relocation shows in STATUS[1] only when no bank is left above the start threshold.
FILL shows the counts after the command's own change.

ERR_COUNT counts bank accesses, not codewords. Every access reads a whole bucket,
and an access whose read finds a correctable error in any of the bucket's eight
codewords adds 1 to the correctable count, and one that finds an uncorrectable
error adds 1 to the uncorrectable count. A lookup makes two accesses, one in each
of its banks, except a key that shares the read of an equal key accepted just
before it, which makes none. The mover's accesses count too, including the scrub
that rewrites a corrected bucket. The snapshot of a command includes the reads of
that command. Both counts saturate at 0xFFFF and are cleared only by rst_n.

Error injection
~~~~~~~~~~~~~~~

CMD[7:4] of an INSERT flips bits of the codewords that the command itself writes
for its key. Each bit flips one bit of the stored slot codeword.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - inject bit
     - flipped bit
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

One bit in a codeword gives a correctable error and two give an uncorrectable one.
The field applies to the write of the key in the table, whether INSERTED or
UPDATED, and when an INSERT displaces other entries it applies only to the final
write of its own key. It is ignored when the key goes to the stash, for every other
command, and for every write that the mover makes on its own (scrub, stash return,
relocation, and the moves of other entries during a displacement).

Thresholds
~~~~~~~~~~

When a bank holds more entries than the start threshold, the mover moves entries
of that bank to their other location until the bank holds no more than the stop
threshold or none of its entries can move, and it moves an entry only into a bank
that holds fewer entries than the start threshold. A bank whose entries cannot move
does not keep the mover from the other banks above the start threshold. The reset
value of 1024 for both disables relocation, since a bank holds at most 1024
entries. New thresholds take effect with the next command. A relocation scan
already under way keeps its bank and tests the stop threshold only after a move, so
it can still make one more move, at the next entry that can move.

Uncorrectable codewords
-----------------------

A slot whose result codeword is uncorrectable makes lookups of its key miss,
SEARCH reports ERROR with the location, and DELETE removes it (FOUND). INSERT of
that key replaces it in place (UPDATED) with correct codewords, and this is the
only way in which such a slot becomes readable again. The mover never copies a
slot whose key or result codeword is uncorrectable into another bucket or into the
stash. Relocation skips such a slot, and a displacement that picks it as a victim
ends at once and the INSERT goes to the stash.

A slot whose key codeword is uncorrectable is never recognised, so the key can be
inserted again elsewhere (INSERTED). The slot stays occupied and counted in FILL
until the next core reset, because no command can match it. READ_SLOT shows it
with status ERROR.

Single-bit errors are corrected on every read. The first bank access that finds one
records the bank and bucket, unless another is already recorded, and the mover
rewrites that bucket with corrected codewords when it is idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two keys of one cycle need the same bank
     - The older key is granted first and the younger waits one or more cycles in
       the queue. Both results are correct and leave in arrival order.
   * - the same key in consecutive positions (on both lanes of one cycle, or on
       lane 1 and then lane 0)
     - The younger can share the older's table read and stash outcome and be
       granted in the same cycle. Either way both get the same result.
   * - lookup against INSERT, UPDATED or DELETE of the same key
     - Free until the command's pready: a key accepted before it may see the state
       before or after the command. A key accepted after pready sees the new
       state. Lookups of the key see the change in arrival order, and once one of
       them has seen the new state, every later one does. An updated entry is seen
       with its old or its new result, never a mix, because key and result of one
       slot are written at the same SRAM edge.
   * - lookup against a displacement, a relocation move or a stash return
     - The moved key is found, in its old place or its new one, throughout. The
       reasons are given below.
   * - lookup against a scrub of its bucket
     - No effect on the result, since the scrub writes the corrected values that
       the lookup would have returned.
   * - lookup against the mover on one bank
     - Lookups are granted the bank first. The mover takes a bank that no lookup
       takes, and after 32 cycles of waiting it is granted before lookups. Each
       mover access delays a lookup of its bank by at most two cycles (its grant,
       and for a write the cycle that protects the write edge).
   * - result lanes
     - res1 is taken only together with res0, and a result left on res1 moves to
       res0 (section Result lanes).
   * - APB command while the core is in reset or initialising
     - pslverr 1, no effect.
   * - presetn during a command
     - See Resets: the command completes or not in the core, without any
       acknowledge, and the next command runs on its own. No other command reaches
       the table.
   * - APB register access during a command
     - Not possible: APB transfers are serial and the CMD write holds the bus until
       the command ends.

A move writes the new copy of an entry before it removes the old one, in two
separate mover accesses. A mover access granted at edge G reads the SRAM at G + 3,
and its write reaches the SRAM at G + 9. The mover issues its next access only
after the response to the last, at G + 7, so the next access is granted at G + 8 or
later and writes no earlier than G + 17. A lookup reads both of its banks at the
same edge, E + 3 for a grant at E. If E + 3 is before the new copy is written at
G + 9, it is also before the old copy is removed at G + 17 or later, so the lookup
finds the old copy. Otherwise it finds the new one. No read ever falls on a write
edge (the specification, section Bank scheduling and write protection), so there
is no third case.

A stash return writes the table first, and the stash entry is invalidated at
G + 9. A lookup granted at E compares the stash during the cycle after E and reads
its banks at E + 3. It sees the stash entry if E < G + 9 and the table copy if
E + 3 > G + 9, and one of the two always holds. A displacement moves every
displaced entry in the same order, new copy first, and the new key becomes visible
only with its own write.

Resets
------

Each domain has its own reset. Either reset is asserted asynchronously and released
through a two-flop synchroniser on its own clock, and the logic leaves reset up to
three edges after the pin rises. rst_n must be held low for at least 8 clk cycles
and presetn for at least 4 pclk cycles, with both clocks running. key0_ready,
key1_ready, res0_valid and res1_valid are forced low as soon as rst_n falls, and
pready as soon as presetn falls, so a reset asserted between two edges completes
no transfer at the next edge. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - event
     - clk domain (keys, results, table)
     - pclk domain (APB)
   * - rst_n alone
     - Keys and results in flight are lost. After release every bank writes all
       256 words of its SRAMs, so the table and the stash are empty, the fill and
       error counts are 0, and the mover starts as after power-up. keyN_ready
       rises 256 to 300 clk cycles after rst_n rises. No result is offered that
       belongs to a key from before the reset.
     - Register accesses go on as usual, and THRESHOLD, KEY and the other
       writable registers keep their values. STATUS[0] falls. A command that is
       running ends with pslverr 1, or with its own status if the core had just
       finished it (section pslverr). Any command written before the core is ready
       again ends with pslverr 1 and has no effect. If a command was cut off, the
       next CMD write first waits, with pready low, until the core is out of reset
       and has answered the cut-off command. CMD_STATUS, the RD registers and the
       snapshots keep their values until the next command that executes.
   * - presetn alone
     - Keys, results and lookups go on unaffected. A command that the core has
       started runs to completion and changes the table as usual, but is never
       acknowledged. Relocation goes on with the thresholds of the last command.
     - All registers take their reset values, and the snapshots read 0 until the
       next command. A command cut off by presetn ends without pready, and it may or
       may not have taken effect, with the fields that it was written with. This
       holds as well when presetn falls again while a command waits behind an
       earlier cut-off command. The next command written after release waits
       until the core has finished the cut-off command, then executes on its own
       and returns its own status. Together the two take at most 2,000 pclk
       cycles.
   * - both
     - As rst_n alone.
     - As presetn alone, and commands end with pslverr 1 until the core is ready.

An access in the first cycle after a reset ends behaves as follows:

* Keys: keyN_ready stays low until the initialisation has ended, so a key offered
  in the first clk cycle after rst_n rises waits until then. Results are not
  offered before the first key has been accepted.
* APB registers: a transfer started in one of the first three pclk cycles after
  presetn rises ends normally, with the wait states given in section APB.
* APB commands: a CMD write in the first pclk cycle after rst_n rises ends with
  pslverr 1, as does every CMD write until STATUS[0] reads 1. After presetn alone,
  with the core ready, a CMD write in the first cycle executes normally.
