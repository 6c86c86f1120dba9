Runs
====

One row for each run that decided something. Timing is at ``slow_1p08V_125C``
for setup and at both corners for hold, in ns. Overflow is global-route
overflow over the reduced layer capacities, DRC the router's markers, and
area the standard-cell area without fill. The record of each run says what
it showed and what followed.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 9 9 9 9 8 14

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - 50e9067
     - synthesis
     - -2.34 (estimate)
     - -5,923 (estimate)
     - 
     - 
     - 
     - 1,083,545
   * - r02
     - 0ce3e5f
     - placement
     - -2.48
     - -7,302
     - -0.63
     - 
     - 
     - 
   * - r02
     - 7b4fe2b
     - placement
     - +0.33
     - 0
     - 
     - 
     - 
     - 
   * - r03
     - d3b5dae
     - routed, GDS, sign-off
     - -0.203
     - -18.3
     - +0.076
     - 6,311
     - 0
     - 1,474,919
   * - r04
     - 7b4fe2b
     - routed, GDS, sign-off
     - +0.040 (flow), -0.138 (sign-off)
     - -0.138 (sign-off)
     - +0.066
     - 6,247
     - 0
     - 1,381,764
   * - r05
     - 0bb027a
     - routed, GDS, sign-off
     - +0.277 (sign-off)
     - 0
     - +0.094
     - 5,458
     - 0
     - 1,484,127
   * - r06
     - 7b2ecb3
     - ECO routed, GDS, sign-off
     - +0.198
     - 0
     - +0.029
     - 
     - 0
     - 1,516,352
   * - r07
     - b5ad54b
     - routed, GDS, sign-off (RTL 7c647a7)
     - +0.606
     - 0
     - +0.111
     - 6,605
     - 0
     - 1,464,112
   * - r07
     - b5ad54b
     - ECO routed, GDS, sign-off
     - +0.382
     - 0
     - +0.044
     - 
     - 0
     - 1,506,527
   * - r08
     - b5ad54b
     - release build from a clean checkout, hand-off views, release sign-off
     - +0.606 (frozen), +0.382 (ECO)
     - 0
     - +0.111, +0.044
     - 
     - 0
     - 1,464,112, 1,506,527
   * - r09
     - ff44306
     - release build after the bench census fix, release sign-off, extra DRC rules
     - +0.606 (frozen), +0.382 (ECO)
     - 0
     - +0.111, +0.044
     - 6,605
     - 0
     - 1,464,112, 1,506,527
   * - r10
     - 26d3d8a, 0a8ec17, 7533411
     - miter proofs of the five mutant survivors (no layout; the figures of r09 stand)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11
     - 22644a6, 0874caa
     - release 1.1: shift-mode hold on routed wires, sign-off's via resistance and OCV in the flow, routed tree balance, ECO again, clean-checkout build
     - +0.818 (frozen), +0.433 (ECO)
     - 0
     - +0.100, +0.064
     - 8,790
     - 0
     - 1,387,263, 1,432,340
   * - r12
     - 4e9f9f2, d57b431, a746db8
     - release 1.2: three retire faults shown by bench cases and fixed by a functional ECO of the late-kit database (retire ECO database, routed, signed off but for the mutant row); frozen and late-kit databases rebuilt unchanged
     - +0.240 (retire ECO)
     - 0
     - +0.200, +0.064
     - 
     - 0
     - 1,438,257
   * - r13
     - 05de651, d6678ef, 644b11c
     - release 1.3: allocating-traffic bench cases on the frozen and release 1.2 RTLs (no throughput loss, RTL unchanged); spare cells on the retire ECO database (routed, sign-off open for the mutant row alone); earlier databases rebuilt unchanged
     - +0.219 (spare cells)
     - 0
     - +0.202, +0.064
     - 
     - 0
     - 1,475,501
   * - r14
     - c172881, 55929c9, ffaf39f
     - release 1.4: MAC reset window (F5) and retire order (F6) cases on the frozen and release 1.3 RTLs, documents corrected, claim bound asserted; 133 MHz grade of the release 1.3 logic (routed, spare cells, sign-off open for the locked park run and its four consequences); earlier databases rebuilt unchanged
     - +0.128 (grade at 7.5 ns)
     - 0
     - +0.277, +0.070
     - 5,169
     - 0
     - 1,489,514
   * - r15
     - 92abe9f, 7c7667a
     - release 1.5: loss window of a parked ring measured at both core clocks, interface corrected (F7); the grade's own park run and an overload case with a waiting retire; grade sign-off open for the mutant row alone; databases rebuilt unchanged
     - +0.128 (grade, unchanged)
     - 0
     - +0.277, +0.070
     - 
     - 0
     - 1,489,514
   * - r16
     - 5981a07, 26e900e
     - release 1.6: power table of the chip database; low-power revision with clock gates, 72.45 mW against 87.08 (routed, spare cells, SIGNOFF PASS in a clean checkout); deadlines rounded down (F8); earlier databases rebuilt unchanged
     - +0.136 (revision)
     - 0
     - +0.245, +0.077
     - 10,854
     - 0
     - 1,481,011
   * - r17
     - f7423ab, 315917b, ba51025, b8cc49f
     - release 1.7: five RTL faults mended with a case for each, seen on release 1.3 (``make fix-before``); new layouts of the chip database (``fcrx_fix``), the grade and the revision with the mended RTL; revision SIGNOFF PASS, database 28 checks passed and two tool rows, grade SIGNOFF OPEN on the mutant row alone
     - +0.354 (database)
     - 0
     - +0.191, +0.046
     - 5,100
     - 0
     - 1,575,367
   * - r18
     - 138773b, e05199a, dd723a3
     - release 1.8: write queues bounded for every stream (exhaustive search, ``make rate-bound``), one busy list popped every two cycles; cases seen on release 1.7 (``make rate-before``); new layouts of the chip database, the grade and the revision; revision SIGNOFF PASS, database and grade SIGNOFF OPEN on the mutant row alone
     - +0.359 (database)
     - 0
     - +0.271, +0.076
     - 7,754
     - 0
     - 1,600,317
   * - r19
     - 0fbc313
     - release 1.8 built again in an empty build folder, with layouts equal to r18's; a head read case for the control draw's survivor (19 of 20); two link queue trials for the grade's deep-list miss, not taken (``make rate-phases``); ``tool:`` rows tried again; database and grade SIGNOFF OPEN on the mutant row alone, revision SIGNOFF PASS
     - +0.359 (database)
     - 0
     - +0.271, +0.076
     - 7,754
     - 0
     - 1,600,317
   * - r20
     - 6dbd47b, 940d93f, 5440eea
     - release 1.9: a link queue of three, reader banks up to two queued words and the forwarding register loaded only with a lookup; deep-list case seen on release 1.8 (``make link-before``); database and grade placed from the release 1.8 placements; database SIGNOFF PASS, grade SIGNOFF OPEN on the mutant row alone, revision SIGNOFF PASS with hold cells at 2.24% (listed)
     - +0.347 (database)
     - 0
     - +0.292, +0.076
     - 7,259
     - 0
     - 1,597,278
   * - r21
     - 864c608, d7fe14a
     - the runs ``registers`` and ``reset`` read the registers that firmware writes and ``CMD_RESULT`` after reset (``tests/regs_reset/bench.patch``), a ``CMD_SID`` reset mutant caught in four sources (``make regs-reset-mutant``); the three databases laid out again in an empty build folder, equal to r20's; database SIGNOFF PASS, grade SIGNOFF OPEN on the mutant row alone, revision SIGNOFF PASS with hold cells at 2.24% (listed)
     - +0.347 (database)
     - 0
     - +0.292, +0.076
     - 7,259
     - 0
     - 1,597,278
