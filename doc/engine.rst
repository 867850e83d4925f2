Fit engine arithmetic
=====================

The fit engine maps the hits of a candidate onto the paraboloid, fits a plane to the
mapped points, refits without the worst hit while a hit is above the cut, and then fits
z against the arc length. All arithmetic is integer. Every product is a 16 x 16 signed
product on the multiplier pool (``mult_pool``, ``POOL_WIDTH`` lanes, two register
stages). Wider products are assembled from several pool products. The bit-exact model
is ``model/engine.py``; the RTL follows it step by step and cycle by cycle.

The engine has two kinds of datapath. Streaming passes read the hits from the hit store
and issue a fixed pattern of products per hit: the moment pass and the drop
(``moment_accumulator``), the residual pass (``residual_unit``) and the line-fit sweep
(``line_fit``). All other arithmetic is a micro-program on the scalar unit
(``scalar_unit``), which also starts the passes, takes the branches and raises the fit
pulse.

Notation
--------

``rnd(v, k)`` is an arithmetic right shift by ``k`` that rounds half up,
``(v + 2^(k-1)) >> k``; a negative ``k`` is a left shift. ``sat16`` limits to the signed
16-bit range. A 31-bit window of a register at exponent ``E`` is ``v >> E``; its high
half ``H`` is bits 30:15 (signed) and its low half ``U`` is bits 14:0 (unsigned). The
16-bit window ``W`` is ``sat16(rnd(v, E))``. The wide product of two 31-bit windows is
``H_a H_b + ((H_a U_b) >> 15) + ((U_a H_b) >> 15)``, which is ``(a b) >> 30`` up to the
dropped ``U_a U_b`` term, and costs three lanes.

Hit operands
------------

The engine reads the middle hit (index ``n >> 1`` of the ``n`` stored hits), the first
and the last hit first. Every hit is then translated by the middle hit and scaled by a
power of two chosen per candidate (``hit_operands``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``dx``, ``dy``, ``dz``
     - ``sat16(x - xm)``, ``sat16(y - ym)``, ``sat16(z - zm)``
   * - ``e``
     - bit length of the largest ``|dx|``, ``|dy|`` of the first and last hit, at least 1
   * - ``X``, ``Y``
     - ``sat16(rnd(dx, e - 15))``, ``sat16(rnd(dy, e - 15))``: the coordinates in units of
       ``2^(e-15)`` LSB, so that the candidate fills 16 bits
   * - ``r``
     - ``min(32767, rnd(X^2 + Y^2, 16))``, computed in the moment pass and kept per hit
   * - ``shw``
     - ``15 - bitlength(max(w_first, w_middle, w_last))``, or -1 when that is 0
   * - ``wn``
     - ``min(32767, rnd(w, -shw))``, the r-phi weight in 15 bits
   * - ``shz``, ``wzn``
     - the same for the z weight, scaled by the largest z weight of the candidate; 0 for a
       dropped hit

In normalized units ``X_n = X / 2^15`` and ``r_n = r / 2^15 = (X_n^2 + Y_n^2) / 2``,
so the mapped point of a hit is ``(X_n, Y_n, r_n)``.

Moment pass
-----------

Each hit other than the middle one costs ten products in three dependent levels, two hits
every five cycles:

#. ``wn X``, ``wn Y``, ``X X``, ``Y Y``: ``qX = sat16(rnd(wn X, 15))``,
   ``qY = sat16(rnd(wn Y, 15))``, ``r`` from ``X X + Y Y``.
#. ``qX X``, ``qY Y``, ``qX Y``, ``qX r``, ``qY r``:
   ``qr = sat16(rnd(qX X + qY Y, 16))``.
#. ``qr r``.

The middle hit maps to the origin and adds its weight only. The ten accumulators are
36-bit and all in units of ``2^-30`` of the normalized quantities:

.. list-table::
   :header-rows: 1

   * - Register
     - Sum
   * - ``SW``
     - ``wn << 15``
   * - ``SX``, ``SY``, ``SR``
     - ``qX << 15``, ``qY << 15``, ``qr << 15``
   * - ``SXX``, ``SXY``, ``SYY``
     - ``qX X``, ``qX Y``, ``qY Y``
   * - ``SXR``, ``SYR``, ``SRR``
     - ``qX r``, ``qY r``, ``qr r``

The first and second moments use the same rounded products ``qX``, ``qY``, ``qr``, so the
weights are consistent between them. Dropping a hit runs the same three levels on that
hit and subtracts.

Plane fit
---------

The covariance is ``C = SW M2 - M1 M1^T``, built from wide products of the moments at
one block exponent ``E0`` (the moments shifted right until they fit 31 bits): twelve wide
products, 36 lanes. The adjugate ``A = adj(C)`` is formed from wide products of the
entries of ``C`` at a second block exponent: six cofactors, 36 lanes. Both steps are
wide because rounding ``C`` to 16 bits perturbs its smallest eigenvalue, of order
``1e-5 lambda1`` for these tracks, by ``2^-16 lambda1``: on a 24-hit test track the
adjugate of a 16-bit ``C`` turned the normal by 4e-4 rad, about its statistical spread.

The adjugate is then normalized to 16-bit windows (exponent ``E2``). The first fit
starts from the column of ``A`` with the largest diagonal entry (the first of equal
ones); a refit starts from the previous iterate. Each power iteration is nine products,
three per row, a three-term sum and a renormalization of the iterate to 16-bit windows
by the bit length of its largest entry (``NORMV``). The configured count (0 to 7,
default 2) is loaded at the start of each fit. The normal ``N`` is the 16-bit window of
the last iterate. The plane is degenerate, and the result is the reserved one, when the
adjugate column or an iterate is zero.

The plane passes through the weighted centroid ``MU = M1 / SW``, kept in units of
``2^-8`` coordinate units. ``1/SW`` is ``rsqrt(SW)^2``. The offset is
``CF = -(N . MU) 2^7``, in the units of the residual ``F = N . (X, Y, r) + CF``.

Residual pass and refit
-----------------------

Four hits every six cycles, in three levels:

#. ``N0 X + N1 Y + N2 r``: ``F16 = sat16(rnd(F + CF, 24 - e))``, about 64 times the
   distance to the circle in LSB.
#. ``qf = sat16(rnd(wn F16, 15))``.
#. ``chi = qf F16``, summed over the kept hits; the largest and its index (the first of
   equal ones) are kept.

A hit contributes ``w eps^2 / 2^16`` to the chi-square, with ``eps`` its distance from
the circle in LSB and ``w`` its r-phi weight (a weight of ``2^16 / sigma^2`` with
``sigma`` in LSB makes this the usual chi-square). The worst kept hit is dropped when

* its contribution exceeds ``RESIDUAL_CUT / 64`` (the engine compares ``chi`` with
  ``THR = (cut |N_xy|^2 2^14) >> 30`` shifted by ``6 - shw``),
* fewer refits than the limit were done (``FIT_CONTROL`` 0 to 2, 3 acts as 2), and
* more than three hits are kept.

The default cut of 900 is a contribution of 14.06, 3.75 standard deviations. The cut
uses ``|N_xy|^2`` where the distance uses ``D = |N_xy|^2 - N2 CF / 2^14``; the two differ
by the ratio of the middle hit's residual to the radius. The residual pass and the sweep
read ``r`` from a 24-entry register file written by the moment pass. Recomputing it would
cost two more products per hit, for which the four-hits-per-six-cycles pattern has no
lanes (it uses 20 of 24 and leaves the other four to the scalar unit); the file costs 360
flip-flops (15 bits a hit, as ``r`` never exceeds 32767) and a 24-way read.

Circle parameters
-----------------

After the last fit the normal is oriented so that the direction of motion at the middle
hit points away from the origin (``N0 ym - N1 xm >= 0``).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Computation
   * - curvature
     - ``N2 / sqrt(D) / 2^e``, with ``1/sqrt(D) = rsqrt(|N_xy|^2) (1 + u + 1.5 u^2)``
       and ``u = N2 CF / (2^15 |N_xy|^2)``
   * - chi-square
     - ``CHI 2^(19 - shw) / D``
   * - phi0
     - the plane moved to the global origin ``G = -(xm, ym) / 2^e`` has the gradient
       ``V = N_xy + N2 G``; the direction of motion is ``(-V1, V0) / |V|`` and phi0 its
       angle from a 46-entry asin table with linear interpolation and an octant fix
   * - d0
     - ``-g (1 + g h) 2^e`` with ``g = F(G) / |V|`` and ``h = N2 / |V|``, where
       ``F(G) = N . (p_G - MU)`` is the plane evaluated at the origin

Line fit
--------

The sweep computes, for every kept hit, the projection on the tangent at the middle hit
``t = sat16(rnd(T0 X + T1 Y, 15))`` with ``T = (-N1, N0) / |N_xy|`` in Q1.14, and the arc
length ``s = sat16(t + rnd(rnd(KC r, 15) t, 14))`` with
``KC = sat16(N2^2 / (3 |N_xy|^2) 2^14)``. Using ``r`` in place of ``t^2`` in the cubic term
halves the error of the series against the true arc length. ``KC`` is limited only on
circles of radius below 0.41 of ``2^e`` LSB (arcs far longer than a track through the
chamber, or a first or last hit whose offset saturates), where the series no longer
holds and the limit merely keeps the sign of the cubic term. ``KC`` takes ``1/|N_xy|^2``
from the square formed in the last Newton step of ``rsqrt(|N_xy|^2)``, which is about
``2^-10`` accurate, so that it is ready with the tangent. ``s`` is in units of
``2^(e-14)`` LSB. The sums are ``SWZ = sum wzn << 15``, ``SS = sum wzn s``,
``SZ = sum wzn dz``, ``SSS = sum qs s`` and ``SSZ = sum qs dz`` with
``qs = sat16(rnd(wzn s, 15))``; the sweep costs eight products per hit.

The 2 x 2 normal equations are solved with wide products at one block exponent and
``1/det = rsqrt(det)^2``. tan(lambda) is the slope converted to LSB per LSB; z0 is
``zm + a + b s_pca``, where ``s_pca`` is the arc length from the middle hit back to the
point of closest approach ``d0 (V0, V1) / |V|``, with the same cubic term. With fewer
than two kept hits of non-zero z weight, or a determinant that is not positive,
tan(lambda) and z0 take the reserved code.

Result fields
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Unit
     - Range
   * - curvature
     - ``2^-25`` per LSB (1.19e-3 /m), positive when the track turns counter-clockwise
     - +-2.44 /m, saturating at +-2047
   * - phi0
     - pi/2048 rad, direction of motion at the point of closest approach
     - -pi to pi, -2048 becomes 2047
   * - d0
     - 2 LSB (50 um), positive when the origin lies left of the direction of motion
     - +-102 mm, saturating
   * - tan(lambda)
     - ``2^-10``
     - +-2.0, saturating
   * - z0
     - 8 LSB (200 um)
     - +-409 mm, saturating
   * - chi-square
     - 1/4, with weights in units of ``2^16 / sigma^2``
     - 0 to 4094 (saturating)

A candidate of fewer than three hits, or with a degenerate plane, returns 12'h800 in all
five parameters, chi-square 0 and hit mask 0. A candidate of more than 24 beats returns
the fit of its first 24 hits with chi-square 12'hfff; this also holds when that fit is
degenerate. The hit mask has bit n set for every kept hit of layer n.

Functions
---------

``rsqrt`` normalizes its argument to ``m`` in ``[2^28, 2^30)`` by an even shift, reads a
48-entry seed table indexed by ``m[29:24]`` (``g = 1/(4 sqrt(m / 2^30))`` in Q0.15) and
takes two Newton steps ``g' = 1.5 g - 8 m g^3``, about ``2^-22`` relative. Each step
works on the 16-bit window ``h`` of ``g`` and costs two product levels: ``m h`` and
``4 h^2`` in one instruction, then ``1.5 h`` (a product with the constant 24576) less the
wide product of the two. The result is ``4 g 2^(-15-X)`` for the half exponent ``X``. Reciprocals are
its square. The asin table holds base and slope per 512 steps of ``x`` in Q0.15, angles
in units of pi/2^15.

Scalar unit and micro-program
-----------------------------

The scalar unit holds 43 registers of 36 bits and sees the stream results and the
candidate constants as 25 more. The exponents ``E0`` to ``E3`` keep only 6 bits (0 to
36) and the normal ``N0`` to ``N2`` only 17 (a 16-bit window or its negation), and the
model stops on any write that does not fit. A micro-instruction word (163 bits) issues up
to four pool lanes summed into one or two result groups, and one scalar operation.
Registers are read through four read ports. Each port reaches only the registers that the
program reads through it (89 of the 272 port-register pairs), and each write source only
the registers it writes. ``python3 model/microcode.py --masks`` writes these reaches into
``rtl/bf_pkg.sv`` from the program. A port whose low part is read plain must not be read
at an exponent in the same word, because the plain low part is taken from the shifted
value. The model checks this rule over the whole program when it loads.

The table operations (``TAB`` for the seed, ``ATAB`` and ``ASLP`` for the asin table)
take their index from the operand at issue. The range checks of those indices (the
operand's bits 35:15 against zero and bits 14:9 against 45; bits 35:30 against zero and
bits 29:28 against zero) are made on the registers that the program's table operations
read, ahead of the read ports, and each port reads their results like a register bit.
``model/microcode.py --masks`` writes those registers as ``ASIN_READS`` and
``RSQRT_READS`` into ``rtl/bf_pkg.sv`` (one register for the asin table, two for the
seed), and stops on a table operation that reads any other. In simulation the scalar
unit also compares each table operation's index with the index of its operand.

A product passes six stages, and its result can be read six cycles after issue
(``PRODUCT_LATENCY``).

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Stage
   * - 0
     - register read through the ports, each value shifted to its port's exponent
   * - 1
     - operand parts (low 16 bits or the rounded and saturated 16-bit window, high and low
       halves of the 31-bit window) and the lane operands; the pool operand select for the
       next cycle is registered here
   * - 2
     - pool, Booth rows reduced to a sum and a carry word
   * - 3
     - pool, sum and carry added
   * - 4
     - lanes of each group and the count of negated lanes added in carry-save form and in
       one adder; the entry for an accumulating group is chosen
   * - 5
     - post shift, rounding and accumulation, register write

A group that accumulates adds to a result of one of the two product instructions before
it, taken from the registers of the last stage rather than through a read port. A scalar
operation reads its operands at issue and executes and writes its register in the next
cycle. The start column and the renormalized iterate are written three cycles after
issue. Every result bus reaches its registers through four copies, one per bank of
registers by address modulo 4, each gated by its bank's write. Issue is in order. A
scoreboard holds an instruction while a source is still being written, and a product
instruction waits while a streaming pass has the pool two cycles later.

The program (173 words) is written in ``model/program.py``, which also schedules it.
``model/microcode.py`` places the reads on the ports, checks the write sources and writes
``rtl/engine_microcode.sv``; the model runs the same bundles.

Schedule
--------

Each streaming pass issues a fixed pattern of products, and the scalar unit's products
wait for the cycles that the pattern leaves free.

.. list-table::
   :header-rows: 1

   * - Pass
     - Pattern
     - Pool cycles left to the scalar unit
   * - moment pass
     - two hits every five cycles: level 1 of hit A and of hit B, then the level-3 and
       ``qY r`` products of the pair before, then the other level-2 products of A and of B
     - none
   * - residual pass
     - four hits every six cycles: in phase k the plane products of slot k (lanes 0 to 2)
       and the weighted residual of slot k of the group before (lane 3), in phase 4 the
       chi-square terms of four consecutive hits, in phase 5 nothing
     - phase 5 of every period, and every cycle outside the pattern
   * - drop pass
     - the moment pass's pattern for one hit
     - none
   * - sweep
     - one hit every two cycles: projection, cubic term and ``wzn dz`` in the operand cycle,
       arc length, weighted arc length and second moments 3, 7 and 11 cycles later
     - none

A hit's residual-pass index is its group and slot. The chi-square terms of one phase 4
are added to the sum and compared in pairs in the cycle after their products, and the
pair results are compared with the worst hit in the next, in index order, so that the
first of equal terms is kept. The last group's slots 2 and 3 take lanes 2 and 3 in phase 0 of
the period after its weighted residuals, four cycles before their phase 4. A residual
pass of ``n`` hits ends ``6 ceil(n/4) + 13`` cycles after its start, a moment pass
``5 floor(n/2) + 11`` cycles after its start and a drop pass 13 cycles after its start.

The scalar unit is pipelined for the clock. A scalar operation reads its operands in the
issue cycle and writes its register in the next, so a dependent instruction issues two
cycles later. The start column and the renormalized iterate are written three cycles
after issue, and a product six cycles after issue (register read and window shift,
operand parts, two pool stages, group sum, rounding and accumulation). A product takes
the pool two cycles after issue. The candidate starts in the cycle after it is taken, a
pass starts and the fit pulse leaves from registers in the cycle after their instruction,
a taken branch leaves one empty issue cycle, and a branch issues no earlier than two
cycles after an instruction that writes a flag. The drop pass is started by the sequencer
from the registered drop decision, two cycles after ``DROPQ`` issues, and the drop branch
goes straight to the fit.

Each straight block of the program is list-scheduled cycle by cycle with these
latencies. Every cycle takes the ready product and the ready scalar operation of greatest
height (the longest latency path to the end of the block), in one bundle where the read
ports allow. A second ready product joins the bundle when the two together need at most
four lanes, two result groups and four read ports, and neither accumulates or is the base
of an accumulation. Products stay out of the cycles in which a pass started in the block holds
the pool, counted for 24 hits. A pass is issued as soon as the writes of its coefficients
land before its first use of them (four cycles after issue for the normal and the
tangent, six for the offset). The first two power iterations and the plane offset are in
the fit's block, predicated by the iteration count, so the centroid fills their waits.

The final block runs from the residual pass to the fit pulse and holds the drop decision
and its branch. The tangent, the cubic term and the circle parameters do not depend on
the residual pass, so they are issued during it, in its free cycles, before the drop
decision is known. When a hit is dropped, the branch leaves this work behind. Nothing
issued before the branch may write a register that the refit reads before writing it (the
previous normal), so the orientation writes copies of the normal and the offset, and
``model/program.py`` stops on any such write. The drop decision and everything it waits
for take precedence, no flag is written between the decision and its branch, and the
sweep and the fit pulse come after the branch. The block is scheduled on values rather
than registers. Every write of a temporary starts a new value, and after scheduling the
values are placed on the scalar registers that are free in the final block, in issue
order, so that no write lands before the last read of the value it replaces. The block is
scheduled with the sweep held back by 0 to 46 cycles, and the hold that ends the block
soonest is kept.

The figures below are from ``python3 model/schedule.py`` at ``POOL_WIDTH`` 4, at commit
5aa0d01, and equal the RTL's cycle for cycle (``EXTRA=+serial tests/engine/run.sh`` checks
every candidate of every vector set against the model). Time is counted from the cycle
after a candidate's last hit is written to its fit pulse.

.. list-table::
   :header-rows: 1

   * - 24-hit candidate
     - Cycles
     - Limit
   * - no refit
     - 336
     -
   * - one refit
     - 467
     - 360
   * - two refits, plus 14 cycles at the top
     - 598 + 14 = 612
     - 560

Neither limit is met. The top-level bench figures are in the engine schedule run record.
The one-refit case splits as follows, against commit 3e59147.

.. list-table::
   :header-rows: 1

   * - Phase
     - 3e59147
     - 5aa0d01
   * - moment pass
     - 84
     - 72
   * - fit (covariance, adjugate, two iterations, offset)
     - 66
     - 66
   * - residual pass to the drop branch
     - 50
     - 52
   * - drop pass
     - 17
     - 13
   * - refit
     - 66
     - 66
   * - second residual pass to the drop branch
     - 50
     - 52
   * - wait for the tangent before the sweep
     - 49
     - 2
   * - sweep
     - 64
     - 64
   * - circle parameters and line solve after the sweep
     - 69
     - 80
   * - total
     - 515
     - 467

The streaming passes hold the pool for about 250 of the 467 cycles, and the fits are
chains of six-cycle product levels, so the 360-cycle limit cannot be reached by
scheduling alone. A fit takes 66 cycles, of which the product latency sets all but a
few: covariance, adjugate, two iterations and offset are five product levels with three
normalizations and three vector steps, and the centroid through ``rsqrt(Sw)`` is seven
product levels into the same offset. After the sweep, the line solve (the normal
equations, ``rsqrt`` of the determinant, its square and the slope) and the end of the
circle chain (``rsqrt`` of the gradient, phi0, d0 and the arc length to the point of
closest approach that z0 needs) run side by side, and the circle chain is held by the
sweep. A sweep that held no pool cycle would save 23 cycles at one refit (451 against 474
in a copy of the model at 884e6a2 with the sweep's pool cycles taken out). A sweep of four hits every
nine cycles with one cycle left free gave 465 in the same way, but its levels no longer
fall on fixed offsets from a hit's first products.

Merging the sweep into the last residual pass once the refit limit is reached loses
cycles here. The sweep needs the final tangent, a reciprocal square root three to four
product levels after the fit, and the residual pass now hides that wait: the sweep starts
two cycles after the drop branch. A merged pass carries 13 products a hit, and the scalar
unit loses the residual pass's free cycles. A copy of the model at 884e6a2 with such a
pass after the last allowed refit (every lane used, ``ceil(13n/4) + 13`` cycles) and a
branch to it gave 616 cycles with two refits against 605, and 476 at one refit against
474 for the extra branch. The reserves that remain are a shorter product latency (every fit level
and every ``rsqrt`` step), the covariance and adjugate exponents from their diagonals
(about 4 cycles a fit, a change to the scalar unit's normalization groups), a seed table
with interpolation so that one Newton step suffices, and pool cycles left free in the
sweep.

None of these reserves reaches 360 cycles at four lanes, and a pool of six lanes, which the
requirements allow, is needed as well. In a copy of the model with the streaming passes
widened (run sched_25, recorded in the engine schedule run record), four lanes with all
four reserves gave 417 cycles at one refit, six lanes alone 397, and six lanes with a
product latency of 5 and one Newton step 355 cycles at one refit and 455 at two refits.

Precision
---------

``python3 model/precision.py --tracks 40 --draws 25`` (figures at commit 223ce1f)
compares the engine, before the final rounding to the result codes, with the same
Riemann-plane method in double precision (same translation, scaling, drop rule and
arc-length formula) on the same hits. The sample has 40 tracks with curvature from 0 to 2.38 /m (radius 0.42 m, the
lowest transverse momentum that crosses all layers) of random sign, phi0 uniform,
d0 within +-2 mm, tan(lambda) within +-0.75 and z0 within +-50 mm, each with 25 noise
draws. Hits lie on 24 layers at radii 0.200 to 0.775 m in steps of 25 mm, with a
Gaussian r-phi resolution of 200 um on every layer and a z resolution of 3 mm on the
stereo layers 6 to 11 and 18 to 23. An outlier is displaced by 15 to 30 standard
deviations. The spread is the standard deviation of the double fit over the draws.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Spread (codes)
     - rms error / spread
     - max error / spread
     - with one outlier: rms
     - max
   * - curvature
     - 2.0
     - 0.066
     - 0.75
     - 0.028
     - 0.14
   * - phi0
     - 0.75
     - 0.080
     - 0.71
     - 0.061
     - 0.33
   * - d0
     - 5.6
     - 0.074
     - 0.80
     - 0.036
     - 0.18
   * - tan(lambda)
     - 5.1
     - 0.007
     - 0.038
     - 0.006
     - 0.041
   * - z0
     - 14.8
     - 0.014
     - 0.074
     - 0.017
     - 0.15
   * - chi-square
     - 21
     - 0.026
     - 0.28
     - 0.016
     - 0.12

The rms error stays below a tenth of the spread for every parameter. The largest single
errors come from the track at the lowest transverse momentum, where ``e`` is 15 and
``r`` keeps about 12 significant bits. The kept hits agree with the double fit in all
2000 candidates, and the outlier is the hit dropped in 999 of 1000. The output codes are
coarser than a tenth of the spread for curvature and phi0 (the code step is 0.5 and 1.3
spreads).

Known limits of the method
--------------------------

The arc length is the tangent projection with the cubic term only. At the lowest
transverse momentum the arc from the middle hit to the outer layers is about 0.85 of the
radius, where the series underestimates it by up to 1.7%, and the extrapolation to the
point of closest approach is longer still, so z0 of such tracks is biased by several
spreads against the true track; tan(lambda) by about 1%. The double-precision
comparison does not see this, because it uses the same formula. A fifth-order term or an
asin table on the pool would remove it.

Weights are scaled by the largest of the first, middle and last hit. A heavier hit
elsewhere is clipped at 32767, which lowers its weight in the fit. Hits whose translated
coordinates exceed ``2^e`` (a candidate whose first or last hit is not its outermost)
saturate. The scaling leaves ``r`` with about 12 significant bits when ``e`` is 15, which
gives the largest single errors of the precision study.

A value derived from the origin and shifted up by 8 bits can leave the 36-bit registers,
and the model then stops with an overflow while the engine wraps the value. This happens
on legal candidates that no track produces: hits drawn at random over the whole
coordinate range (about 9% of such candidates), hits at the ends of the range, and tight
clusters such as six hits within 3 LSB of each other at ``x = 30000`` (an overflow of
``P4`` on ``SHI P3 GX -8``). It happened on none of 3,000 realistic tracks. The Interface
leaves every field of such a result free except the candidate number and the chi-square
of a candidate of more than 24 beats.

Size
----

A trial synthesis (yosys ``read_slang``, ``synth -flatten``, ``abc`` with the slow
Liberty of the kit, the SRAM macro as a black box) gave 49,412 cells (0.69 mm2, 5,046
flip-flops) for ``fit_engine`` at ``POOL_WIDTH`` 4 before the scalar unit was
pipelined, of which 26,232 were in the scalar unit, against the planned 18,000. The
scalar unit's register file, read ports and operand extraction are the largest part;
the pool is about 6,500 cells, the moment accumulator 4,400 and the operand stage 4,800.
Mapped for delay (``abc -D 7142``), the same RTL gives 53,069 cells (0.72 mm2), and the
pipelined RTL 54,032 cells (0.76 mm2, 5,781 flip-flops). Only ``POOL_WIDTH`` 4 was built:
the stream patterns and the scalar instructions use four lanes, so more lanes would add
cells that serve no function.

Verification
------------

``tests/engine/run.sh`` builds ``fit_engine`` with Verilator and the installed SRAM
model, drives every vector set of ``tests/cases`` through the engine ports (at most ten
candidates in the engine) and compares each fit and tag with the model. All sixteen
sets match. With ``EXTRA=+serial`` it sends one candidate at a time and prints the
cycles of each, which equal the model's.
