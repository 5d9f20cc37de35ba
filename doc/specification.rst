Wadmal-PSE specification
========================

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes
one brick of 1,024 points of a 10-bit geometry frame, estimates a surface normal for
every point, labels each point with one of six projection planes, smooths the labels
over the point's neighbors and splits the brick into connected components of equal
label. The results leave as one beat per point for the patch packer. The encoder
carries four engines.

The block is one flat ASAP7 hard macro named ``wadmal_pse``. It runs at 1,066 MHz
(period 0.938 ns) on ``clk``, which is shared with the LPDDR5X-8533 controller so that
the loader needs no clock crossing, and it is configured over APB on its own 100 MHz
clock ``pclk``. Synthesized at two distance lanes, it holds about 52,000 standard cells and
nine single-port SRAM macros. The ports, register map and the outcome of every collision
of requests are given in the interface specification. This document gives the function,
the arithmetic, the clocking and the floorplan.

The RTL is frozen at commit 0ad70c2. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

This document describes release 1.4. Release 1.1 added ``CTRL`` bit 16 (``ORDER``), which
selects the Morton bit order of the point input, because encoders differ on it and the
convention of the encoder's point source is not confirmed. Release 1.2 is a new layout of
release 1.1 with the same function. Release 1.3 adds a hold control, with which you stop the
engine at a brick boundary and learn when it has drained (``CTRL`` bit 17 ``HOLD`` and
``STATUS`` bit 1 ``HELD``, under `Hold and drain`_), and ``ID`` reads version 1.3. Release
1.4 mends the input's admission of a first beat, which in releases 1.0 to 1.3 could lose the
brick right behind a one-beat brick (see `Points and Morton order`_), and ``ID`` reads
version 1.4. A block whose ``ORDER`` and ``HOLD`` are never written behaves as release 1.0,
apart from the version in ``ID`` and that mend.

Releases 1.3 and 1.4 are made as metal-only ECOs, release 1.3 of release 1.2's layout and
release 1.4 of release 1.3's. The RTL in the repository is release 1.4's. ``make r14-src``
copies it, ``make r13-src`` takes release 1.4's change back in a copy, and ``make r12-src``
takes back release 1.3's as well.

Processing a brick
------------------

A brick passes through five phases in order. The loader cannot take the next brick until the
component walk has finished, because the walk uses the point store as its queue. The input
admits a brick's first beat only into an empty input buffer of an idle engine with no
first-beat event pending, so the engine has taken the previous brick's start before the next
first beat is accepted. The budget below is for a brick of surface samples (300 to 420
occupied cells) at ten passes and any ``LANES`` from 2 to 8. The sustained interval between
the first beats of two bricks must stay at or below 72,000 cycles, which is 15.2 Mpoints/s
per engine.

.. list-table::
   :header-rows: 1

   * - Phase
     - Unit
     - Work per brick
     - Budget (cycles)
   * - Load
     - ``brick_loader``
     - 512 beats, one hash insert (a bucket read and a write) for each run of points
     - 900
   * - Search and normals
     - ``neighbor_search``, ``normal_pipeline``
     - 27 probes per occupied cell, shared by the cell's queries, then 10 to 12
       point-store words per query. The normal pipeline takes one point per 17.5
       cycles and bounds the phase.
     - 20,000
   * - Refinement
     - ``label_refine``
     - passes x 1,024 points x 3.125 cycles. The hash grid is cleared meanwhile.
     - 32,000
   * - Component walk
     - ``component_walk``
     - about 4.5 cycles per point while the results stream out
     - 5,000
   * - Margin
     -
     - stalls, pipeline fill, probing past a full bucket
     - 14,100

A brick with far more occupied cells than a surface is legal and slower. Its bound is
given under `Hash grid`_. A brick whose points crowd into few cells is also legal and
slower, because each query checks every point of its 27 cells: 1,024 copies of one point
take about 1,024 x 1,023 / ``LANES`` cycles of search.

Points and Morton order
-----------------------

A point is three unsigned 10-bit coordinates. An input beat carries two points, and
beat k of a brick (k = 0 to 511) carries points 2k and 2k+1. The point index (0 to
1,023) is the order of arrival.

The points of a brick arrive in Morton order. The Morton code interleaves the
coordinates in groups of three bits, and ``CTRL.ORDER`` selects the coordinate in the
lowest bit of each group.

.. list-table::
   :header-rows: 1

   * - ``ORDER``
     - Bit 3i
     - Bit 3i+1
     - Bit 3i+2
   * - 0 (reset value), x lowest
     - x[i]
     - y[i]
     - z[i]
   * - 1, z lowest
     - z[i]
     - y[i]
     - x[i]

For example (1, 0, 0) has code 1 and (0, 0, 1) has code 4 with x lowest, so a source
that sends (1, 0, 0) before (0, 0, 1) keeps the order. With z lowest the two codes are
4 and 1, and the same source breaks it. Equal codes (duplicate points) are legal.
``ORDER`` must match the convention of the encoder's point source, because a brick
whose codes decrease is dropped.

``ORDER`` reaches the ``clk`` domain with the rest of the configuration, and the engine
latches it in its working copy at a brick's first beat. A write during a brick therefore
applies from the next brick, and the order check of every beat of a brick uses the
brick's latched setting. Nothing else depends on the convention. The points of one
2 x 2 x 2 cell share every code bit above the lowest three in both conventions, so each
occupied cell still arrives as one run, and the point index stays the order of arrival.

A brick is dropped when one of its points has a code below its predecessor's (an
order error) or when ``s_axis_tlast`` is not on exactly its 512th beat (a framing
error). One error event is reported for each dropped brick, at its failing beat, so the
error bit can be set while the rest of the brick is still being discarded. If one beat
breaks both rules, the order error is reported. A dropped brick gives no results and does
not count as completed. If the failing beat carried ``s_axis_tlast``, the next beat starts
a new brick. Otherwise the loader accepts and discards beats up to and including the
next beat with ``s_axis_tlast``. After every dropped brick the hash grid is cleared
before a new brick is accepted, so no later brick sees the dropped brick's cells.

The next brick is loaded, processed and sent in full, whatever the cycle in which its first
beat is offered. This holds for a one-beat brick too (``s_axis_tlast`` on a first beat),
whose first-beat event waits at least one cycle for the engine after the beat is accepted.
The pending-event term of the admission keeps the next first beat out until the engine has
taken it. Every accepted first beat therefore ends in its own error event, which sets the
framing or order error bit in ``STATUS``, or in 1,024 result beats, unless a reset ends it
first. Releases 1.0 to 1.3 lack that term. There a first beat accepted two cycles after a
one-beat brick raises an event that the engine ignores, and that brick is loaded but never
processed, so no result leaves until ``rst_n``.

Memories
--------

All nine macros are single-port fakeram macros of the kit behind the project's
wrappers ``sram_256x128``, ``sram_256x256`` and ``sram_256x32``. None has a write
mask, so every write carries a whole word. A wrapper registers the request and the
read data, so data read in cycle t is available to the logic in cycle t+3. While
``test_mode`` is 1 every macro enable is held low.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Written by, read by
   * - ``u_point_store``
     - fakeram_256x128
     - point 4w+i in bits 32i+29 to 32i of word w (x in the low 10 bits, then y, z).
       During the walk, the queue, four 10-bit indices per word.
     - loader writes, search reads, then the walk reads and writes
   * - ``u_hash_grid``
     - fakeram_256x128
     - bucket b in word b, four 32-bit slots
     - loader reads and writes, search reads
   * - ``u_neighbors0``, ``u_neighbors1``
     - fakeram7_256x256
     - point p in macro p[9], word p[8:1], half p[0]. A half holds 12 indices of 10
       bits (bits 10j+9 to 10j) and the count in bits 123 to 120.
     - search writes, refinement and walk read
   * - ``u_normals``
     - fakeram_256x128
     - point 4w+i in bits 32i+29 to 32i of word w, as three signed 10-bit fractions
       (x in the low bits)
     - normal pipeline writes, refinement reads
   * - ``u_labels0`` to ``u_labels3``
     - fakeram7_256x32
     - four equal copies. Bank A is words 0 to 127 and bank B words 128 to 255. Point
       p is in word p[9:3] of its bank, bits 3p[2:0]+2 to 3p[2:0].
     - the normal pipeline and refinement write all four at once, refinement and
       walk read one label from each copy per cycle

Hash grid
---------

The hash grid indexes the occupied cells of the brick. A cell is a 2 x 2 x 2 block of
voxels with the key (x >> 1, y >> 1, z >> 1), nine bits per axis. Because a cell is an
aligned block of eight Morton codes, its points arrive one after another.

A slot holds a valid bit (31), an 18-bit tag (30 to 13), the start index of its points
(12 to 3) and their count minus one (2 to 0). The loader cuts the points of a cell
into runs of at most eight, and each run takes one slot. A cell of more than eight
points can only arise from duplicate points, and no brick needs more than 1,024 slots,
so an insert never fails.

With kx, ky and kz the key's components, each bucket bit is the XOR of three to five key
bits, and the tag holds the low six bits of each axis.

.. code-block:: none

   bucket[0] = kx[0] ^ ky[3] ^ kz[4]
   bucket[1] = kx[3] ^ kx[8] ^ ky[4] ^ kz[0] ^ kz[2]
   bucket[2] = kx[6] ^ ky[0] ^ ky[2] ^ ky[8] ^ kz[1]
   bucket[3] = kx[4] ^ ky[1] ^ kz[2] ^ kz[6] ^ kz[8]
   bucket[4] = kx[4] ^ kx[5] ^ ky[0] ^ ky[6] ^ kz[3]
   bucket[5] = kx[1] ^ kx[4] ^ kx[7] ^ ky[0] ^ kz[0]
   bucket[6] = kx[0] ^ kx[1] ^ ky[2] ^ ky[7] ^ kz[5]
   bucket[7] = kx[0] ^ kx[2] ^ ky[5] ^ kz[2] ^ kz[7]
   tag       = {kz[5:0], ky[5:0], kx[5:0]}

The low eight bits of the three axes form a digital (0, 8, 3)-net: for every a + b + c = 8
the bits kx[a-1:0], ky[b-1:0] and kz[c-1:0] map onto the bucket one to one. Every aligned
block of 2^a x 2^b x 2^c cells with a + b + c = 10 therefore puts exactly four cells in each
bucket, and a smaller aligned block at most four, whichever axes the block spans. Two cells
with equal tags differ by a multiple of 64 on every axis, so a brick whose cells span fewer
than 63 cells on each axis has no tag collisions.

An insert reads buckets from the home bucket upward (wrapping at 255) and writes the
run into the lowest free slot of the first bucket that has one. The loader records the
longest displacement D of any insert of the brick. A lookup reads buckets from the
home bucket until one has a free slot or D + 1 buckets have been read, and every valid
slot whose tag matches yields its range. Linear probing without deletion guarantees
that this finds every slot of the cell. A lane drops a candidate whose own cell
differs from the probed cell, so a tag collision costs cycles and never changes a
result. The hash and tag functions therefore affect only the cycle count.

The grid is cleared with 256 word writes after ``rst_n`` ends, after every dropped
brick (with ``s_axis_tready`` low) and during each refinement phase, when the grid is
otherwise idle.

A lookup reads at most D + 1 buckets, and D is below 256, so a brick with c occupied
cells spends at most 27 x (D + 1) x c bucket reads on probes, about 7.1 million for 1,024
single-point cells in the worst case. That bound is reached only by scattered cells.
In the reference model's counts, 100 uniform random bricks of 1,024 single-point cells
(seeds 100 to 199 of the scatter case's generator) give D of 122 to 254 and 3.4 to 7.0 million bucket reads, so such a brick takes
milliseconds instead of the surface brick's 72 microseconds. A brick of one point per cell
on an aligned block of cells has D = 0. In the same model's counts of 48,000 random bricks
drawn for each kind (scripts/surface_counts.py), the plane surface bricks of 300 to 420
cells with slopes up to 0.25, facing any axis at any place, gave D of 0 to 3 and at most
about 13,000 bucket reads, and rough ones, with the height a voxel off the plane, D up to 4
and up to about 17,000. These are not bounds, and rarer bricks of either kind go higher.

Neighbor search
---------------

For each query point p, in index order, the candidates are the points of the brick
that lie in the 27 cells around p's cell, p itself excluded. A duplicate of p is a
candidate at distance zero. Probes of cells with a key component outside 0 to 511 are
skipped, so coordinates never wrap. A candidate lies within three voxels of p on each
axis, so a lane forms a 3-bit signed offset o per axis and the squared distance
d2 = ox² + oy² + oz² in five bits. The list keeps the 12 candidates with the smallest
(d2, index) in that order. A neighborhood can hold fewer than 12 points, and a point
alone in its 27 cells has none.

The probes are made once per occupied cell and reused by every query of that cell.
``LANES`` distance lanes compare candidates in parallel (default 2, at which the block is
built). Two lanes check half a word per cycle and four lanes one 4-point word. Eight lanes
check each word against two query points of the same cell and keep two sorted lists.

Normal estimation
-----------------

All arithmetic is exact integer arithmetic and is given here bit for bit. The
reference model (model/normal.py) computes the same values.

Covariance
~~~~~~~~~~

With n neighbors and their offsets o_k from the query point,

.. code-block:: none

   S1 = Σ o_k                      three sums, each within ±36
   S2 = Σ o_k o_kᵀ                 six distinct entries
   C  = n·S2 − S1·S1ᵀ              n² times the covariance about the centroid, |C_ij| ≤ 1,296
   t  = Cxx + Cyy + Czz
   A  = (t + 1)·I − C

Every eigenvalue of A is at least 1, so its dominant eigenvector is the smallest
eigenvector of C and never vanishes. The entries of A fit 18-bit signed mantissas
without shifting.

Squarings in block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A is squared five times, which gives A³². Each squaring forms the six distinct entries
of the symmetric product P = A·A exactly (each a sum of three 18 x 18 products) and
then renormalizes all six by one shift.

.. code-block:: none

   m = max |P_ij|
   s = max(0, bitlen(m) − 16)
   A_ij = rne(P_ij, s)

Here bitlen(v) is the number of bits of v (bitlen(0) = 0) and rne(v, s) divides by 2^s
with rounding to nearest, ties to even: q = v >> s (an arithmetic shift), the
remainder is r = v − q·2^s, and q is incremented when r > 2^(s−1), or when r = 2^(s−1)
and q is odd. After the shift every A_ij lies within ±2^16, so it fits 18 bits even
after rounding up. The common exponent is not kept, because the normal is normalized
at the end.

Normalization
~~~~~~~~~~~~~

The column j with the largest diagonal entry of the final A is taken (ties go to the
lower index), v = (A_0j, A_1j, A_2j).

.. code-block:: none

   a  = max |v_i|
   u_i = v_i · 2^(17 − bitlen(a))          2^16 ≤ max |u_i| < 2^17
   N  = u_0² + u_1² + u_2²                  2^32 ≤ N < 3·2^34
   e  = bitlen(N) − 1, less one more if that is odd    (32 or 34)
   F  = N >> (e − 14)                       2^14 ≤ F < 2^16
   y0 = TABLE[F >> 10]
   q  = (y0 · y0) >> 16
   r  = (F · q) >> 14
   w  = 3·2^16 − r
   y1 = (y0 · w) >> 17
   n_i = sat511(rne(u_i · y1, 16 + e/2 − 9))

TABLE holds 48 seeds of the reciprocal square root for indices 16 to 63,
TABLE[i] = (isqrt(floor(2^39 / (2i + 1))) + 1) >> 1, and y1 is one Newton step from the
seed. The result n is the unit normal in signed 10-bit fractions (one sign bit, nine
fraction bits). A component of exactly 1.0 would round to 512, so sat511 clamps every
component to −511 to 511.

A point with no neighbor or a single neighbor has C = 0. Its normal comes out as
(511, 0, 0) before orientation, with no special case.

Orientation and initial label
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normal is negated if it points toward the viewpoint held in the ``VIEW`` register,
that is when n · (VIEW − p) > 0. Outer and inner faces of an object therefore get
opposite planes. The brick's own centroid is not used as the reference, because it lies
on the surface of a flat or gently curved brick and would leave the sign to rounding
noise.

Planes are numbered as in the usual V-PCC convention, 0 to 5 for +x, +y, +z, −x, −y,
−z. The component of n along plane k is comp_k = (nx, ny, nz, −nx, −ny, −nz)[k]. The
initial label is the plane with the largest component, ties going to the lower plane
number.

Refinement
----------

Refinement runs ``CTRL.passes`` passes (1 to 15, a value of 0 runs one pass). Every
pass reads the labels of the previous pass from one bank and writes the new labels to
the other, so the order of points within a pass does not matter. Pass 1 reads bank A,
where the normal pipeline wrote the initial labels.

For a point with n neighbors, of which c_k hold plane k, the score of plane k is

.. code-block:: none

   S_k = n·comp_k + 16·W·c_k

where W is ``CTRL.weight`` read as an unsigned value with five fraction bits. This is
512 times n·(normal component) + W·c_k in real units, so it is exact. The point takes
the plane with the largest score, ties going to the lower plane number. A point with no
neighbors keeps its label. After the last pass the final labels are in bank A if the
number of passes run is even and in bank B if it is odd.

A pass takes exactly 3,212 cycles: three to start the first neighbor-list read, 25 for
each group of eight points and nine to drain the label pipeline after the last group. A
point takes three cycles, one for each four of its up to 12 neighbors, and a group takes
one more to write its label word. At weight 0 the score picks the initial label again, so
no pass changes a label, and each further pass makes the brick exactly one pass longer.
A brick's cycle count can differ by up to about ten cycles with the bricks before it,
because the squaring loop keeps its ring phase between bricks. The passes are not affected.

Component walk
--------------

The walk numbers components from 0 in seed order. It takes the lowest-index point not
yet visited as the seed, marks it visited and queues it. It then repeatedly takes the
point at the head of the queue, sends its result beat, and marks and queues each of
its neighbors, in list order, that is not yet visited and shares its final label. A
point is marked when it is queued, so it is queued once. When the queue is empty the
next seed starts the next component. The result beats therefore leave in exactly this
order. The neighbor relation is not symmetric, so a component is the set reached from
its seed.

Latency of the normal pipeline
------------------------------

The normal latency runs from the cycle in which ``normal_pipeline`` accepts the last
neighbor of a point to the cycle in which the write of that point's normal word is
presented to ``u_normals``. It must be at most 64 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Sums, products of the covariance, C and the shifted matrix A
     - 3
   * - Entry into the squaring loop
     - 1
   * - Waiting for the slot's phase of the loop
     - 0 to 6
   * - Five squarings of 7 cycles
     - 35
   * - Column choice, norm and reciprocal square root
     - 12
   * - Rounding, saturation and orientation
     - 4
   * - Write presented to ``u_normals``
     - 1
   * - Total
     - 56 + wait, at most 62

The shifted matrix is formed directly from C (for example A_00 = C_11 + C_22 + 1), which
saves the separate conversion step. Each squaring issues its six products over three
cycles on a 7-cycle ring. The three diagonal entries are sums of squares, so they use
three squarers, and the three off-diagonal entries use three 18 x 18 multipliers, each
of two pipeline stages. The squaring loop holds two points in two slots, which issue in
phases 0 to 2 and 3 to 5 of the ring, so the loop serves one point every 17.5 cycles on
average. The pipeline accepts a point's last neighbor only when a slot can take it
within six cycles and otherwise stalls the search, so the bound holds at any search
rate and any ``LANES``. An assertion in the RTL checks it for every point. The unit
bench of the normal pipeline measures the largest latency at its highest input rate
(run ``full`` of ``make unit-normal``).

Replicated registers
~~~~~~~~~~~~~~~~~~~~

The loop's issue and entry enables and the renormalizer's shift amounts reach all six
product units and most of the loop's registers, so each is kept in several copies that
synthesis keeps by name.

.. list-table::
   :header-rows: 1

   * - Register (in ``u_normal_pipeline.u_loop``)
     - Copies
     - Each copy drives
   * - ``continue_issue``, ``row_continue[0:2]``
     - 4
     - the row select of one operand row
   * - ``entry_now[s]``, ``row_entry[0:2][s]``, ``matrix_entry[0:1][s]``
     - 6 for each slot
     - the entry of slot s into one row or kept row
   * - ``second_issue``, ``row_second[0:2]``
     - 4
     - the second-issue select of one row
   * - ``u_renormalizer.coarse``, ``fine`` and ``shift``
     - 6 of each (5, 4 and 5 bits)
     - the shifter and sticky mask of one of the six entries

The copies were added from synthesis timing at SS, before the first placement. Placed
timing has since been read for fanout with ``make records-fanout`` on the layout of commit
f2075c2 (sign-off run 2), at SS with the sign-off's extraction. The worst path through any
copy has +127.2 ps. One net of more than 32 loads lies within 50 ps of failing: the Newton
result of the reciprocal square root (``u_rsqrt.u_newton.result``), which feeds the three
scale multipliers, reaches 59 sinks through repair buffers and meets setup with +39.0 ps.
It is not replicated, since it meets timing.

Normals and initial labels are written with write-through word assembly. The word
register collects the results of its word, every new result writes the whole word at
once, and the slots of a new word start from zero.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 0.938 ns
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The two clocks are asynchronous in both modes. Timing is closed at SS (0.63 V,
100 C) with 5% on-chip variation on cells and nets, and hold is also closed at FF.
The SRAM views are typical only and carry a 10% derate. The modes are ``func``
(``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1, both clocks at 100 MHz).

The ``clk`` domain has a free-running branch ahead of the root clock gate. It carries
the reset synchronizers, the wake logic, the ``clk`` halves of both handshakes and every
``clk`` register on a port path (input capture, ``s_axis_tready``, the result outputs and
the ``m_axis_tready`` capture). These port registers are balanced as one group, so their
clock arrivals stay within the port-skew window of the sign-off. The root gate opens
for a valid input beat, a brick in progress, a pending configuration or status copy, a
hash-grid clear, a waiting result beat or an asserted ``rst_n``, and it never closes while
a result beat waits. Below it each unit has a phase gate, and every pipeline register
is gated by the valid bit of the operation it carries. Operand registers of the
multipliers and lanes hold still when unused, as described in Variable Word Width
Computation for Low Power, section II.

In release 1.5 the root gate drives clock gates only, and all of them stand with it in one
cluster near the core's centre, so that no long wire or buffer below the root gate runs in a
cycle in which its loads are idle. Each gate of the cluster drives a trunk of its own to its
loads. The table gives the gates and their open share in the bench's workload, the share of
``clk`` cycles in which each passes an edge (``make gate-shares``).

.. list-table::
   :header-rows: 1

   * - Gate in the cluster
     - Enable
     - Loads
     - Open at the workload
   * - root gate
     - the wake terms above
     - the other gates of the cluster
     - 98.4%
   * - five phase gates
     - the unit's phase
     - the register gates and registers of the unit
     - 1.8% (loader) to 54.5% (refinement)
   * - one gate per SRAM wrapper (``u_gate``)
     - request, access or read-data cycle, or ``rst_n`` asserted
     - the wrapper's registers and register gates, and its macro's clock
     - 20.0% (hash grid) to 63.2% (label copies)
   * - seven gates of the engine control
     - the sequencer's events, a brick's first beat, a brick's end, each counter half's step,
       or ``rst_n`` asserted
     - the sequencer, the working configuration, ``brick_cycles`` and the counters
     - 0% to 98.3% (the cycle counter's low half)

The result port's ``skid_data`` and ``m_axis_tdata`` stay on the free-running branch with
the other port registers, each behind a gate of its own beside it, enabled in the same
cycle by its load term, so ``m_axis_tready`` still acts at once. Every enable of these gates
is computed in the cycle that it opens, and only the synchronized ``rst_n`` is ORed in.
Each SRAM clock is taken from its wrapper's trunk near the macro, ahead of the wrapper's
register gates. That gives the macro a lead of about 20 ps at most over its input registers
at FF, because both reach the macro through the wrapper's gate in the cluster. The 60 ps
lead that the floorplan once aimed at would need the SRAM clock ahead of its own gate, so
the SRAM inputs meet hold through hold buffers instead. The place of the cluster that
weights the trunks' lengths by their open shares least lies at about (149, 110) um, but
there the farthest loads are 210 um away and the tree's insertion exceeds 250 ps, so the
cluster stands at release 1.4's root gate place, (102, 86) um, for 7% more weighted length
(runs/layout-r15-1.rst).

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain. Functional flops use the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Only the reset
synchronizers are non-scan, and ``test_mode`` bypasses them. Every handshake between the
domains is cleared on both sides by either reset, through a second synchronizer of the
other domain's reset. The assertion of that second synchronizer passes two flops of its
clock that have no asynchronous clear before it clears a handshake, qualifies the point
input or completes a configuration write, so the other domain's reset acts there only at
edges of the reading clock. ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are forced low
from the moment their domain's reset asserts, so no transfer completes on an edge at
which its reset is asserted. While the synchronized ``rst_n`` is asserted it holds every
clock gate of the ``clk`` domain open, so the synchronous reset reaches every flop.
``presetn`` does not open the ``clk`` gates, because gated registers of a running brick
rely on their gates to hold their values.

Each reset must be held for at least 40 ns with both clocks running. That covers two
synchronizer edges, the clock gate's latch and one clearing edge in the slower clock
(four ``pclk`` periods), and the same in ``clk`` for the second synchronizer of each
handshake. The second synchronizer stays asserted for two edges after the release, which
covers the two flops behind it.

``rst_n`` alone clears the whole ``clk`` domain. A brick in progress is lost, no further
result beat is sent and ``s_axis_tready`` and ``m_axis_tvalid`` go low at once. The ``pclk``
halves of both handshakes are cleared from the third or fourth ``pclk`` edge after the
assertion, and ``CTRL``, ``VIEW`` and ``STATUS`` keep their values. When ``rst_n`` ends, the hash grid is cleared and the configuration and the status
are copied again, so ``BRICKS`` and ``BRICK_CYCLES`` then read 0 and the next brick uses the
values in ``CTRL`` and ``VIEW``.

``presetn`` alone clears the ``pclk`` registers to their reset values and holds
``apb_pready`` low. It also clears the ``clk`` halves of both handshakes, which run on the
free-running branch, from the third or fourth ``clk`` edge after the assertion, and
nothing else in the ``clk`` domain. A brick in progress completes normally with the
configuration it latched. A first beat can still be accepted at the first three ``clk``
edges after ``presetn`` is asserted, and its brick completes normally. From the fourth edge
on, no first beat is accepted until ``presetn`` has ended and the configuration (now the
reset values) has been copied again. The status is copied again too.

Configuration and status copies
-------------------------------

The configuration (passes, weight, point order, hold and viewpoint) is written in the
``pclk`` domain and copied to the ``clk`` domain by a request and acknowledge handshake on
every write of ``CTRL`` or ``VIEW`` and once after either reset ends. While a copy is
pending, ``s_axis_tready`` is low. A write of ``CTRL`` or ``VIEW`` completes on APB only
after the ``clk`` side has taken the copy, or at once while ``rst_n`` is asserted (from
the fourth ``pclk`` edge after its assertion), so a
brick whose first beat is accepted after the write has completed uses the new values. The
engine latches its working copy of passes, weight, point order and viewpoint in the cycle
in which a brick's first beat is accepted. ``HOLD`` is not latched and acts on the input
from the copy's arrival on.

The status (busy, held, bricks completed, cycles of the last brick, and the error events
since the last copy) is copied back the same way. The snapshot is taken from the live
values at each launch, and a launch follows either reset, every status event of the engine
and every change of ``HELD``. While a copy is in flight, the next launch waits for the
channel and then takes the values of that moment. The sticky error bits live only in the
``pclk`` ``STATUS`` register.

Hold and drain
--------------

``CTRL.HOLD`` stops the engine at a brick boundary. From the arrival of its configuration
copy on, and for as long as the copy holds ``HOLD`` at 1, the input admits no first beat of
a new brick, so ``s_axis_tready`` stays 0 wherever it would have admitted one. Nothing else
stops. A brick whose first beat was accepted before the copy arrived is loaded, processed
and sent to the end, and the beats of a dropped brick are still accepted and discarded up
to its ``s_axis_tlast``.

The ``clk`` domain computes ``HELD`` as ``HOLD`` taken and nothing of a brick left. It is 1
when all of these are true:

* the configuration copy is usable and holds ``HOLD`` at 1,
* the input buffer is empty,
* the loader waits for a first beat and is not discarding the beats of a dropped brick,
* the engine is idle and its hash-grid clear has finished,
* no result beat waits at ``m_axis``.

``HELD`` reaches ``STATUS`` bit 1 through the status copy. Once it reads 1 the engine is
empty, and it stays empty until ``HOLD`` is written 0, because no first beat can enter
meanwhile. A write of ``HOLD`` at 0 opens the input from the arrival of its copy, and
``HELD`` falls with the next status copy. A brick can therefore be admitted while
``STATUS`` still shows ``HELD`` at 1.

A write of ``CTRL`` or ``VIEW`` never completes while ``clk`` is stopped and ``rst_n`` is
released, because no copy can be taken. You may stop ``clk`` once ``HELD`` reads 1, and you
must restart it, or assert ``rst_n``, before any write of ``CTRL`` or ``VIEW``, a write of
``HOLD`` at 0 included. Every other access completes with ``clk`` stopped.

``presetn`` returns ``HOLD`` to 0 with the rest of ``CTRL``, so the engine admits bricks
again once the reset values have been copied. ``rst_n`` alone loses a brick in progress as
before and keeps ``HOLD``, which the configuration copy after the reset carries again, so a
held engine admits no brick across the reset. ``STATUS`` keeps its last copy while
``rst_n`` is asserted. The first status copy after the release carries ``HELD`` at 0, and
``HELD`` returns to 1 once the configuration copy has arrived and the 256-cycle hash-grid
clear has finished.

Scan and clock gating
---------------------

All flops but the reset synchronizers are replaced by scan flops after the floorplan
and stitched by location after the first global placement. There are 16 chains on
``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``), balanced within one flop, and one chain on
``pclk`` (``scan_in[16]`` to ``scan_out[16]``). The scan ports stand in the RTL, where each
``scan_out`` is tied low. In the netlist ``scan_out`` is gated by ``scan_en``, so it is quiet
in ``func``. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an
inverted output, so a chain inverts at every stage.

In releases 1.3 and 1.4 the four registers of release 1.3 (``HOLD`` and ``HELD`` in ``pclk``,
the copy of ``HOLD`` and the ``HELD`` snapshot in ``clk``) are spare flops of release 1.2's
layout. The two ``pclk`` registers leave their ``clk`` chains, which are joined round them in
metal, and join chain 16, because the two clocks are asynchronous in shift too. They are taken
from two different ``clk`` chains of the longer length, so chains 0 to 15 stay within one flop.
Release 1.5 is a new layout, which places and stitches them as ordinary registers.

Clock gates are the kit's ICG cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. Synthesis infers the gates of the pipeline registers from their
enables.

Floorplan
---------

The outline is a rectangle 1.25 times as wide as it is tall, sized for 54%
utilization at the start of placement (scan netlist and macros over the core area).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - Three fakeram_256x128 (16.72 x 84 um)
     - 4,213
   * - Two fakeram7_256x256 (33.25 x 84 um)
     - 5,586
   * - Four fakeram7_256x32 (8.36 x 42 um)
     - 1,404
   * - Standard cells of the scan netlist (estimate)
     - 6,000
   * - Total
     - 17,203

At 54% the core is 17,203 / 0.54 = 31,857 um², which at 1.25:1 is about 200 um by
160 um. The 84 um macros fit in one row along the north edge, in data-flow order from
west to east: point store, hash grid, both neighbor lists, normals, and the four label
copies in two columns of two. The two stacked label copies of each column stand
0.48 um apart, because abutting them broke the M4 spacing rule at their joint. Their pins
lie on their west edges in M4. Neighboring macros are mirrored in pairs so that their
pin edges face a shared channel at least 14 um wide, which holds their port registers
and hold buffers. The macro row uses about 133 um of width plus the channels. The logic
fills the band below the row. The loader and search sit at the west end, the normal
pipeline in the middle under the neighbor lists, and refinement and the walk at the east
end beside the output pins. The APB registers sit by their west pins.

Point input, APB, clocks and resets are on the west edge, results on the east edge
and test pins on the south edge. Signals route on M2 to M7. The power grid uses the
cell rails on M1 and M2, M5 strap pairs from both core edges and beside every macro pin
edge, M6 straps over the logic band, M8 straps over the macro row, and M9 pairs at the core
edges, over each macro column and over each channel. The M9 straps carry the ``VDD`` and
``VSS`` pins. Each macro reaches the grid from its M4 pins. The widths and pitches are
derived in flow/pdn.tcl from the workload's power, in which the SRAMs draw far more per
area than the logic, and from the point loads of clock buffers and port registers. The static drop must stay within 2% per rail with 1.2 mW for
each 256x32, 2.5 mW for each 256x128 and 4 mW for each 256x256 macro.

Each fakeram input needs 50 ps of hold, about 63 ps with derate and uncertainty. The plan
allowed either clocking the SRAM clock pins about 60 ps ahead of their port registers or
holding about five hold buffers per input in the channels. The first routed layout
(runs/layout-1.rst) settled it. The clock tree already clocks each SRAM 16 to 29 ps ahead of
its input registers at FF, and the input registers' own clock-to-output delay covers most
of the hold requirement, so before any repair no SRAM input missed hold. Hold repair then
put one buffer in front of 36 of the 1,123 SRAM input pins. The SRAMs therefore keep the
tree's own timing, and the channels need no space for hold buffers.

The derivation was first repeated on a placed database, from the scan netlist of an
earlier synthesis. At the start of placement it held 8,920 um² of standard cells, counted
at their scan-flop size, and 11,204 um² of macros. At 54% that gave an outline of
221.6 um by 177.1 um (1.251:1), whose core they filled to 53.6% once it was rounded to
whole rows and sites. The cell area came out about 50% above the estimate of
6,000 um², which is why the outline is larger than the 200 um by 160 um derived above.

The outline is now frozen at a die of 218.592 um by 174.96 um (38,244.9 um², aspect
1.2494), with a core of 214.272 um by 170.64 um inside a margin of 2.16 um on every side.
The margin is eight cell rows of 0.27 um, which is also 45 M4 tracks. The die is 81 such
steps high and 506 steps of eight sites (0.432 um) wide, so the top edge of the core, and
the M4 pins of the macros that stand flush with it, lie on the track grid. This is the
outline that the derivation gave in sign-off run 1 (commit 7e30f48, runs/signoff.csv),
whose netlist is that of the RTL freeze. Chip integration plans the engines with it, so
flow/floorplan.tcl builds it whatever the netlist. The script still derives an outline
from the cell area at 54% and 1.25:1 as above, and reports it together with the
utilization that the frozen core gives the netlist.

As built at commit f2075c2 (sign-off run 2, runs/signoff-2.rst), the netlist holds
8,833 um² of standard cells at the start of placement, counted at their scan-flop size, and
the same 11,204 um² of macros. The frozen core of 36,563 um² gives it 54.8% utilization
(55.2% with the taps), as ``make floorplan-check`` reports. On its own this netlist would
derive a die of 221.616 um by 177.12 um, one row step larger, which the floorplan log of
that run states.

Power and threshold voltage
---------------------------

LVT is the main flavour. SLVT is used only where repair needs it, at most 25% of
cells. With no brick queued and the APB clock running, the standard-cell power must be
at most 15% of that of the sustained workload. With the root gate closed, what remains
is the free-running branch (about 150 flops), the ``pclk`` domain and leakage.

The idle ratio is measured on the routed layout with parasitics extracted from it, at the
typical corner (TT), by ``make measure-idle``. The routed netlist runs the bench's
``workload`` run, and its activity is taken over two windows that the run prints: the
load window is one whole brick interval of the sustained stream (``load_start_ns`` to
``load_end_ns``), and the idle window is 3,000 ``clk`` cycles that start 500 cycles after
the last result beat, with nothing queued and ``pclk`` running. The ratio is the
standard-cell power of the idle window over that of the load window. The SRAMs are left
out of both, because their power is an estimate.

The normal latency is a cycle count and does not depend on the layout. ``make
measure-latency`` takes the largest latency that the normal pipeline's unit bench prints
in its runs ``full``, ``gaps`` and ``reset``, which drive the pipeline at its highest input
rate, with gaps, and across a reset. The routed netlist is proved equal to the RTL, so the
count holds for it too.
