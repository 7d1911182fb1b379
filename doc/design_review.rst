Design review
=============

The plan was reviewed before design by working concrete cases through it, and the
faults found were fixed in the plan. Rows A and B come from a second review of the
APB handshake and the mover's error handling. Rows C, D and E are faults of the RTL,
each found with a failing case at the ports after the RTL was written, and fixed in
the specification and the RTL. The bench runs named below are those of
tb/lkup_tb.sv (+test=NAME). A row is open until the runs that cover it have passed.

All twelve bench runs pass on the RTL in
``signoff run signoff/lkup_top.toml --only design,bench``, with FIGURE keys_per_cycle
1.958, repeat_keys_per_cycle 2.000 and idle_latency_cycles 11. The assertion in
lkup_bank that no SRAM edge carries both a read and a write is active in every bench
run. ``make model`` passes both Murphi models, and ``make -k -C model/murphi broken``
fails each of its five variants with the expected error. The fill run
(python3 model/fill.py) passes. Power and IR have been run at the tile only.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - With random keys placed in the emptier of two four-slot buckets and the stash
       used only when both are full, the planned eight-entry stash is full at about
       64% load, and the next both-full insert fails with about 5,900 slots free.
     - critical
     - A both-full insert first displaces entries along a walk of up to 32 steps, a
       depth chosen with the reference model, and uses the stash only when the walk
       fails.
     - Fill run (python3 model/fill.py): first failure at 93.1% to 94.5% over seeds
       1 to 20, figures in the specification, section Load. +test=displace
       (tests/cases/displace.hex), +test=stash (tests/cases/stash.hex).
     - passed
   * - DR-2
     - res0 stalled with res1 ready lets a younger result leave first, and the
       opposite case lets a refilled res0 leave beside res1 as if older. Holding
       res1_valid on res0_ready would need a port-to-port path.
     - critical
     - res1 is taken only together with res0, and a result left on res1 moves to
       res0 after res0 is taken alone.
     - +test=backpressure (independent random ready on each lane, order and count
       checked).
     - passed
   * - DR-3
     - A heavy flow sending one key on both lanes needs the same two banks for every
       copy, so only one copy is granted a cycle and the rate falls to 1.0.
     - major
     - A key equal to the key accepted just before it is flagged in the queue and
       rides the second grant slot, sharing its predecessor's bank reads and stash
       outcome.
     - +test=workload (keys_per_cycle 1.958, bar 1.8), +test=repeat_key
       (repeat_keys_per_cycle 2.000).
     - passed
   * - DR-4
     - A register spent on the request path or the busy path moves the write edge or
       the blocked grant by one cycle, so a lookup read lands on a write edge.
     - major
     - The grant-to-SRAM path is exactly three cycles and the busy flags reach the
       matcher unregistered. Spare latency goes only ahead of the queue or after the
       bank capture register.
     - Murphi bank_pipeline (make model), with variants broken-write-edge and
       broken-busy-register failing. Assertion in lkup_bank, active in every bench
       run. Bench case M2 from the counterexamples (+test=murphi).
     - passed
   * - DR-5
     - With toggle handshakes, presetn alone makes the core see a request edge and
       run a command nobody issued. rst_n alone loses a command or runs it after
       pslverr.
     - major
     - Four-phase level handshake with idle low on both sides. The core answers a
       request seen before core_ready with an error acknowledge, and the APB side
       ends a pending command with pslverr when core_ready falls.
     - +test=core_reset, +test=apb_reset (each reset alone during a command and
       during key traffic, then an APB transfer and a key in the first cycle after
       release).
     - passed
   * - DR-6
     - A double-bit error in slot 1 of a word is re-encoded as good data when slot 0
       is written, which creates a valid entry with a wrong key and hides the error.
     - major
     - A read-modify-write re-encodes only its own slot and passes the other slot's
       stored bits and check bits through.
     - +test=rmw_pass_through, +test=ecc (tests/cases/ecc.hex).
     - passed
   * - DR-7
     - Reset asserted just after an edge leaves the registered key0_ready or
       res0_valid high until the next edge, which completes a transfer into logic in
       reset, so a key is lost.
     - major
     - keyN_ready, resN_valid and pready are gated by the asynchronously asserted
       reset of their domain.
     - +test=core_reset, +test=apb_reset (reset asserted between edges with keys
       and results valid).
     - passed
   * - DR-8
     - Adding the full 5 mW and 3 mW per SRAM to Liberty power that already holds
       2.3 mW gives 50 mW of SRAM power a tile and a top IR drop of about 2.1%.
     - major
     - SRAM clocks run free, power.macro_mw adds only 2.7 mW and 0.7 mW, and the 2%
       limit is shared as 0.4% in the tile and 1.6% at the top.
     - Power and IR checks of sign-off at both levels, and the first IR run of the
       placed top grid, which sizes the M8 and M9 straps.
     - passed: tile (tile-route-4: 32.4 mW on the workload, drop 0.22% of 0.4%;
       tile-route-5: 0.21%), top (sign-off of top-route-8: 263.8 mW, drop 1.08% on
       VDD and 1.04% on VSS of 1.6%, on the grid resized in top-route-4)
   * - DR-9
     - With thresholds near the mean fill, every bank stays above the start
       threshold, and the mover moves entries back and forth without end and delays
       every command.
     - minor
     - An entry moves only into a bank below the start threshold, full buckets are
       scanned first, a bank whose scan moves nothing is tried and passed over until
       an event that can make an entry movable, and relocation disarms when every
       bank above the start threshold is tried.
     - +test=relocate (thresholds near the mean fill, the scans end, commands end
       within the stated bound).
     - passed
   * - DR-10
     - An injection armed for "the next write" hits the new copy of an entry that
       the mover is moving, and the clear of its clean old copy then loses it.
     - minor
     - Injection is a field of the INSERT command and applies only to that
       command's write of its own key.
     - +test=ecc (injection while the mover relocates).
     - passed
   * - DR-11
     - STASH_DEPTH set from a synthesised cell count against a placed estimate
       cannot absorb hold buffers, scan and tree growth of 8 to 24%.
     - minor
     - STASH_DEPTH is set at the first synthesis, and each level's placed count is
       then compared with its estimate, which is corrected where it differs.
     - First synthesis record in runs/ (synthesis-1: 13,006 cells a tile and
       38,233 at the top, so STASH_DEPTH is 16). First placement records of both
       levels in runs/ (tile-place-1: 13,326 cells a tile, top-place-1: 41,030 at
       the top).
     - passed, planned sizes corrected in runs/
   * - A
     - presetn during a command drops the request, the APB side raises the next
       command's request, and the old command's acknowledge then completes the new
       command, which is never executed.
     - major
     - The core side records that the request fell while the mover was busy, lets
       the running operation finish without acknowledge, and treats a request seen
       afterwards as a new command, which returns its own status.
     - +test=apb_reset (presetn in the middle of an INSERT, then a DELETE of another
       key at once).
     - passed
   * - B
     - Relocation copies an entry whose result codeword is uncorrectable, re-encodes
       the uncorrected bits in the new place and clears the old copy, so a detected
       error becomes a valid hit with a wrong result.
     - major
     - The mover never copies a slot whose key or result codeword is uncorrectable:
       relocation skips it and a displacement that picks it ends. Only an INSERT of
       that key rewrites it (UPDATED).
     - +test=ecc (relocation over damaged slots, tests/cases/ecc.hex for the
       displacement).
     - passed
   * - C
     - South bank 10 holds exactly the start threshold of 10, north bank 2 holds 20
       entries whose south locations are in bank 10, and north bank 5 holds 20 whose
       south locations are in empty bank 15. Relocation always takes the lowest bank
       above the start threshold, bank 2, which can move nothing, and disarms, so
       bank 5 stays at 20.
     - major
     - A bank whose scan moves nothing is tried and passed over until a move, a
       stash return placement, a command that writes the table or new thresholds;
       relocation disarms only when every bank above the start threshold is tried
       (the specification, section Relocation). Commands that only read leave the
       tried banks as they are, so polling STATUS does not hold relocation back.
     - +test=relocate (bank 5 drains into bank 15 until both hold 10, with and
       without STATUS every 8 us).
     - passed
   * - D
     - presetn cuts off a command that waits behind a stash return pass, a SEARCH
       written after release waits for it, and a second presetn pulse falls just
       before the first command ends in the core. The core takes the request that
       is still high in its synchroniser with the command fields already reset,
       and executes an INSERT of the all-zero key.
     - major
     - The CMD write loads a crossing copy of the command fields that presetn does
       not reset, and the acknowledge's error flag loads only when the core takes or
       refuses a request (the specification, section Clock domain crossing).
     - +test=apb_reset (the second pulse swept across the end of the first command;
       the all-zero key is never found).
     - passed
   * - E
     - South bank 9 holds 10 entries, north bank 1 holds 20 whose south locations
       are in bank 9, north bank 6 holds 20 whose south locations are in empty bank
       14, and with thresholds 10 and 5 one key elsewhere is updated every 4 to
       16 us. Each update empties the set of tried banks during the scan of bank 1,
       and the mover always took the lowest untried bank, so it scanned bank 1 again
       and again and bank 6 stayed at 20.
     - major
     - The mover takes the next untried bank above the start threshold after the
       bank it took last, in circular order (the specification, section
       Relocation), so a bank is taken again only after the others have been
       scanned.
     - +test=relocate (banks 2 and 5 cannot move, bank 6 drains into bank 14 until
       both hold 10 while one key is updated every 4 to 16 us).
     - passed

The Murphi models also give bench cases M1 to M4 (the specification, section Model
checking), which reproduce their counterexamples at the ports. They run as
+test=murphi and pass.
