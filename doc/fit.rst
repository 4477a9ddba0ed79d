Fit unit
========

The fit unit (``apl_fit``) turns the peak records of a search into anchor positions and solves the affine map between design and tile coordinates. Each peak is reduced to a subpixel position as it arrives and stored in one of two banks. Once the search has ended, a solver computes the sums, the determinant and the six coefficients, tests every anchor against the first map, refits once if an anchor was dropped and sends the 25-beat record to the output stage (``apl_result``). The arithmetic is the exact integer arithmetic of the specification, section Fit, so the record is bit-exact with a straightforward computation of its formulas.

Structure
---------

=====================  ======================================================================================
Module                 Function
=====================  ======================================================================================
``apl_fit``            bank states, search settings, fit start, cycle count, record beats, clock gates
``apl_fit_peak``       score and edge test, parabola offsets on both axes with a small divider of its own
``apl_fit_bank``       two banks of 16 entries (X, Y, u, v), each entry clocked only when it is written
``apl_fit_solve``      program sequencer, operand selection, centered words, plain sums, coefficients
``apl_fit_mul``        18 x 18 signed multiplier, two stages, one product every cycle
``apl_fit_acc``        81-bit accumulator in three 27-bit segments
``apl_fit_div``        sequential divider, one quotient bit a cycle
``apl_fit_residual``   predicted position, residual and limit test, one axis a cycle
``apl_result``         registered output stage with a one-beat skid register
=====================  ======================================================================================

A bank holds, for each table index, the design coordinates X and Y and the positions u and v (64 bits), together with the accepted mask, the frame number, the anchor count n, the residual limit and the search cycle count of its search. The score threshold is needed only while peaks arrive and is kept once. Whole peak records are never stored.

Peak reduction
--------------

A peak is taken whenever ``peak_ready`` is high. The unit forms N and D on both axes, then runs eight restoring division steps on both axes at once, one quotient bit a cycle, and writes the entry in the ninth cycle. ``peak_ready`` is high again in that cycle, so you can offer one peak every 9 cycles and four peaks take at most 36 cycles. An entry is written for every peak. Its accepted bit is set when the score is at least the latched threshold and the peak is not an edge peak, and only accepted entries are used by the fit or shown in the record.

The quotient of the restoring division is floor(128 |N| / D) exactly, because |N| <= D. With D = 0 the offset is 0.

Bank sequence
-------------

Banks are claimed by ``search_start`` and fitted in the same alternating order, so records leave in search order. A bank passes through four states.

==========  ===========================================================================
State       Left when
==========  ===========================================================================
free        ``search_start`` claims it (``bank_free`` is high while the next bank is free)
search      ``search_end`` arrives
ended       the solver is idle, this is the oldest ended bank and no peak of it is still being reduced
fit         the last beat of its record is taken by the output stage
==========  ===========================================================================

The solver stays with a bank until its record has been taken, so ``fit_busy`` covers the record beats too. ``search_end`` must come no earlier than the cycle in which the last peak of the search is taken.

Word widths
-----------

The widths follow from X and Y in signed 16 bits, u and v below 65536 and m <= 16. Each centered word is a sum over pairs, for example Cxu = sum over i < j of (Xi - Xj)(ui - uj), so its magnitude is below (m / 2)^2 x 65535^2 < 2^38. A word whose true value fits a width can be computed modulo 2^width, which is what the solver does.

==========================================  ==================  =====================
Quantity                                    Bound               Word
==========================================  ==================  =====================
sum(X), sum(Y)                              below 2^19          21 bits, signed
sum(u), sum(v)                              below 2^20          21 bits, signed
sum(X X) and the other product sums         below 2^35          39 bits, signed
Cxx, Cxy, Cyy, Cxu, Cyu, Cxv, Cyv           below 2^38          39 bits, signed
det                                         0 to 2^76           76 bits, unsigned
numerators of a, b, d, e                    below 2^77          78 bits, signed
256 times a numerator                       below 2^85          86 bits
numerators of c and f                       below 2^52          53 bits, signed
a X + b Y and d X + e Y                     at most 2^47        49 bits, signed
accumulator                                                     81 bits
==========================================  ==================  =====================

Every product is built from 18 x 18 signed partial products. A 39-bit word splits into two unsigned 17-bit limbs and a signed 5-bit top limb, a 21-bit sum and a 32-bit coefficient into one unsigned 17-bit limb and a signed top limb. A partial product enters the accumulator shifted by 0, 17, 34, 51 or 68 bits. Subtracted products are formed with the negated limb. The accumulator adds each 27-bit segment one cycle after the segment below it, so no carry chain is longer than 27 bits, and a result is complete 3 cycles after its last partial product.

The divider computes trunc(P / Q) as the magnitude of P divided by Q with a 32-bit quotient, then applies the sign. It negates a negative dividend in three 29-bit steps, and each quotient step subtracts in three carry-selected segments. Before the first step it compares floor(|P| / 2^32) with Q, and a result of at least Q means that the quotient cannot fit (status 5). A quotient of 2^31 or more is also an overflow, except -2^31. For a, b, d and e the dividend is 256 times the numerator and the divisor is det. For c and f the dividend is the numerator and the divisor is 256 m, because trunc(trunc(x / 256) / m) equals trunc(x / (256 m)).

The predicted position uses floor((a X + b Y) / 256) + c, which equals the formula of the specification because c is an integer. A floored term outside 34 signed bits, or a difference outside 17 signed bits, is taken as a residual of 65536, which is larger than every limit.

Schedule
--------

A fit runs the same program for the first fit and the refit. The refit visits all m accepted anchors and feeds zero for the dropped ones, so its length depends on m only.

=====================================  =====================  ===========================================
Step                                   Cycles                 Work
=====================================  =====================  ===========================================
product sums                           7 m                    XX, XY, YY, Xu, Yu, Xv, Yv, one pass each, with the plain sums and the anchor count
centered words                         49                     m sum - sum sum, 3 + 4 partial products each
det and numerator of a                 36                     18 partial products each
latency to the divider                 6
six divisions                          223                    a, b, d, e, c, f, 37 cycles each, and 1 to see the divider idle
residuals (first fit only)             8 m                    4 partial products for each axis, one anchor every 8 cycles
drain (first fit only)                 12                     residual pipeline
decision                               1                      status, refit or record
=====================================  =====================  ===========================================

The numerators of b, d, e, c and f (18, 18, 18, 10 and 10 partial products) are formed while the previous division runs, so they add no cycles. A fit computes 159 + 7 m products and 6 quotients, and the first fit 8 m products more for the residuals.

Cycle count
-----------

``FIT_CYCLES`` counts from the first cycle in which ``fit_busy`` is high to the cycle in which the record's first beat is offered to the output stage, both included. For m accepted anchors it is

    FIT_CYCLES = 328 + 15 m + r (315 + 7 m)

where r is 1 when a refit runs and 0 otherwise. The count depends on nothing else: it is the same for every status and for m = 0. For 16 anchors with a refit it is 995 cycles, and without a refit 568.

The peaks of the next search are taken while a fit runs, so the fit and the search overlap. A fit finishes well inside one tile time of 2,048 cycles for every table.

Status and record
-----------------

The first fit has status 1 for m < 3, 2 for a zero determinant and 5 for an overflow. The residual test is applied only when the first fit has status 0. A refit runs when at least one anchor was dropped, and its status is 3 for fewer than three anchors left, 4 for a zero determinant and 5 for an overflow. The coefficients in beats 1 to 6 are 0 unless the status is 0.

The anchors used in the final map (beat 0 bits 26:22 and beat 8 bits 31:16) are those of the last fit that ran: the accepted anchors when no refit runs, whatever the first status, and the remaining anchors after a refit, also when the refit gives status 3 or 4.

Output stage
------------

``apl_result`` drives ``result_valid``, ``result_data`` and ``result_last`` straight from flip-flops. ``result_ready`` only loads those flip-flops and the skid register, and the ready signal towards the fit unit is the registered state of the skid register, so no path from the result port reaches the fit unit in the same cycle. A record of 25 beats leaves in 25 cycles while ``result_ready`` is high.

Clock gating
------------

The solver, the multiplier, the divider and the residual test are clocked only while a fit runs or starts, and the peak unit only while a peak is offered or reduced. Each of the 32 bank entries has a clock gate of its own, enabled in the cycle in which the entry is written. The bank states, the search settings and the output stage run on the main clock. Every gate is open in test mode (``scan_mode``).
