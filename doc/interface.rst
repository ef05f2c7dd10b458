Piave-PEC interface
===================

Piave-PEC takes coverage pixels from the rasterizer and returns beam doses to
the blanker, four of each per clock. Every pixel leaves the block one stripe
after it enters, with a dose that corrects for the backscatter of the pattern
around it. This note gives what is seen at the ports and in the registers,
fully enough to verify from. The arithmetic is written out once, in
`Dose computation`_, and the reference model follows it bit for bit.

Geometry
--------

A row is 1,024 pixels and a stripe is 32 rows. A pixel beat carries four
pixels, so a row is 256 beats and a stripe is 8,192 beats. Beat ``i`` of a
stripe (``0 <= i < 8192``) holds row ``i / 256`` and the pixels
``x = 4 * (i mod 256) + n`` for ``n = 0..3``.

The correction works on a grid of ``C`` columns (``GRID_COLUMNS``, a
parameter of ``piave_pec`` that may be 16, 32 or 64; 16 is built). A grid
cell is ``W = 1024 / C`` pixels wide and one stripe (32 rows) high, so it
holds ``32 * W`` pixels. The four pixels of a beat always lie in one cell,
column ``(i mod 256) / (W / 4)``. The column count can be read in the
GEOMETRY register.

Ports
-----

All signals are synchronous to ``clk_pix`` in the functional and memory BIST
modes, except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_pix``
     - in
     - 1
     - functional clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - pixel beat: coverage of pixel ``n`` in bits ``8n+7:8n``; or a
       configuration command
   * - ``s_axis_tuser``
     - in
     - 2
     - bit 0: configuration beat; bit 1: first pixel beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - last pixel beat of a stripe
   * - ``s_axis_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - AXI4-Stream ready, from a register
   * - ``m_axis_tdata``
     - out
     - 48
     - dose beat: dose of pixel ``n`` in bits ``12n+11:12n``; or a read
       response
   * - ``m_axis_tuser``
     - out
     - 2
     - bit 0: read response; bit 1: first dose beat of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - last dose beat of a stripe
   * - ``m_axis_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``mbist_en``
     - in
     - 1
     - memory BIST request, level
   * - ``mbist_done``
     - out
     - 1
     - memory BIST finished, held while ``mbist_en`` is high
   * - ``mbist_fail``
     - out
     - 1
     - some macro failed, valid while ``mbist_done`` is high
   * - ``scan_clk``
     - in
     - 1
     - test clock, 100 MHz in shift, 25 MHz in capture
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` and bypasses the reset synchronizer; static
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs; chain ``c`` is clocked by ``shift_clk(c / 4)``
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs
   * - ``scan_phase``
     - out
     - 1
     - shift phase: toggles on every ``shift_clk0`` edge in shift, low after
       reset

Both streams are full AXI4-Stream handshakes at one beat a clock. A transfer
takes place at a rising edge of ``clk_pix`` where valid and ready are both
high. ``s_axis_tready`` and all outputs come from registers.
``m_axis_tready`` is used in the cycle it is given: the block may present a
new beat in the cycle after every transfer, and holds the beat, unchanged,
while ``m_axis_tready`` is low.

Input stream
------------

A beat with ``s_axis_tuser[0] = 1`` is a configuration beat, and the other
input sideband bits are ignored on it. Any other beat is a pixel beat.

The block counts pixel beats itself. A frame starts with a pixel beat that
has ``s_axis_tuser[1] = 1``. It must be beat 0 of a stripe, and the block
then begins a new frame at that beat. ``s_axis_tlast`` must be high on beat
8,191 of each stripe and low on other pixel beats. The block keeps its own
count in every case. A frame start anywhere else, or a ``s_axis_tlast`` that
disagrees with the count, sets STATUS.SYNC_ERROR and is otherwise ignored.

After reset and after memory BIST the block waits for a frame start. Pixel
beats that arrive while it waits are accepted and dropped, and produce no
output. They are not compared with the count, so their ``s_axis_tlast``
never sets SYNC_ERROR. Configuration beats are always carried out.

A frame has any number of whole stripes and has no end marker. Each stripe
is held in the stripe buffer until the next stripe of the stream enters, and
leaves as doses while that stripe enters. So the last stripe of a job leaves
only when a further stripe is sent. We use a stripe of zero coverage for
this, which leaves the buffer holding zeros (a later stripe pushes those out
as 8,192 beats of zero dose).

Output stream
-------------

While pixel beat ``i`` of stripe ``s`` enters, dose beat ``i`` of stripe
``s - 1`` leaves, computed from the pixels of beat ``i`` of stripe ``s - 1``.
No dose beat leaves for stripe ``s - 1`` if that stripe is not valid. A
stripe is valid when all its 8,192 beats were written since the last reset,
memory BIST or frame start wait, which means that every stripe of a frame is
valid except the partly written one at a BIST or reset.

``m_axis_tuser[1]`` marks dose beat 0 of the first stripe of a frame, and
``m_axis_tlast`` marks dose beat 8,191 of every stripe. Both are low on read
responses.

The output stream is the input stream with each pixel beat replaced by its
dose beat (or nothing) and each configuration read replaced by its response,
in the same order. Configuration writes produce no output. Output order and
content never depend on the timing of either stream, and the reference model
computes them from the order of input beats alone.

Configuration
-------------

Configuration beat format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:28
     - reserved, write 0
   * - 27:16
     - address
   * - 15:0
     - write data (ignored on a read)

A read response has ``m_axis_tuser = 01``, the read data in
``m_axis_tdata[15:0]``, the address in ``m_axis_tdata[27:16]`` and zeros in
``m_axis_tdata[47:28]``. Unused register bits read as 0. A read of an
address that is not in the map returns 0, and a write to it, or to a read
only register, is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - function
   * - 0x000-0x3FF
     - DOSE_TABLE
     - 15:0
     - undefined
     - rw
     - dose factor; lane ``address[9:8]``, entry ``address[7:0]``
   * - 0x800
     - ALPHA
     - 7:0
     - 0
     - rw
     - weight of the recursion down the stripes
   * - 0x801
     - BETA
     - 7:0
     - 0
     - rw
     - weight of the passes along the row
   * - 0x802
     - DENSITY_GAIN
     - 7:0
     - 0
     - rw
     - scale of the pattern density
   * - 0x803
     - RESIDUAL_GAIN
     - 7:0
     - 0
     - rw
     - scale of the dose residual
   * - 0x804
     - DOSE_SHIFT
     - 3:0
     - 0
     - rw
     - right shift of the dose product
   * - 0x808
     - STATUS
     - 2:0
     - 0b010
     - r, w clears bit 2
     - 0: buffered stripe valid; 1: waiting for a frame start;
       2: SYNC_ERROR (sticky); a write of any value clears SYNC_ERROR
   * - 0x809
     - BIST_FAIL
     - 11:0
     - 0
     - r
     - fail flag of each macro from the last BIST run
   * - 0x80F
     - GEOMETRY
     - 7:0
     - ``C``
     - r
     - grid columns
   * - 0x810-0x81B
     - BIST_ADDRESS
     - 8:0
     - 0
     - r
     - first failing address of macro ``address - 0x810``

Macros 0 to 7 are the stripe-buffer memories (rows ``4k`` to ``4k+3`` of a
stripe in macro ``k``) and macros 8 to 11 the dose tables of lanes 0 to 3.

Access order
~~~~~~~~~~~~

Every configuration access takes effect at its place in the input stream.
Where an access and a pixel beat, or two accesses, meet on one register or
table entry, the outcome is the one given by that order:

- A DOSE_TABLE or DOSE_SHIFT write applies to every dose beat that leaves
  after it in the output order, and to none before. Note that these dose
  beats belong to the previous stripe, which is the one leaving.
- A read returns the value written by the last write before it in the
  stream, for every register and table entry.
- A beat is either a write or a read, so a write and a read of one register
  never arrive in one beat. Beats in neighbouring cycles follow the same
  order as any others: a read in the beat after a write returns the new
  value, and a read in the beat before it the old one.
- ALPHA, BETA, DENSITY_GAIN and RESIDUAL_GAIN are copied for a stripe when
  its beat 0 enters. The grid of that stripe is built from these copies
  only, whatever is written while the stripe enters or its grid is built.
- Reads of STATUS, BIST_FAIL and BIST_ADDRESS return the state after every
  earlier beat of the stream. A STATUS write clears the SYNC_ERROR of
  earlier beats only, so a sync fault in the beat right after the write
  sets it again.

Because the doses leaving belong to the previous stripe, tables and the dose
shift for a new frame must be written only after the old frame has been
pushed out by a stripe of zero coverage (whose doses are zero whatever the
tables hold). Grid weights may be written at any time before the first beat
of the stripe that should use them.

Dose computation
----------------

All quantities are unsigned integers unless marked signed. ``>>`` is a shift
to the right (a floor division for signed values), ``sat12(v)`` is
``min(v, 4095)``.

Accumulation, for the stripe ``s`` that enters:

- ``density[c]``: the sum of the coverage of every pixel of stripe ``s`` in
  column ``c``.
- ``residual[c]``: the sum, saturated at ``2^24 - 1``, of ``excess`` (below)
  over every pixel of the dose beats in column ``c`` that leave while stripe
  ``s`` enters, but only when the stripe leaving belongs to the same frame as
  stripe ``s``. Otherwise it is 0.

Grid of stripe ``s``, with the weights copied at its beat 0
(``K = log2(32 * W)``, 11 at 16 columns):

- ``x[c] = sat12(((density[c] >> K) * DENSITY_GAIN >> 4) + ((residual[c] >> K) * RESIDUAL_GAIN >> 4))``
- ``v[c] = v'[c] + (((x[c] - v'[c]) * ALPHA) >> 8)``, signed product,
  where ``v'[c]`` is the ``v[c]`` of the previous stripe, or 0 when stripe
  ``s`` is the first of its frame. ``v`` stays in 0..4095.
- ``u[c] = v[c] - ((v[c] * BETA) >> 8)``
- forward: ``f[0] = u[0]``, ``f[c] = sat12(u[c] + ((f[c-1] * BETA) >> 8))``
- backward: ``b[C-1] = u[C-1]``, ``b[c] = sat12(u[c] + ((b[c+1] * BETA) >> 8))``
- ``grid[c] = sat12(f[c] + b[c] - u[c])``

Dose of pixel ``x`` (0..1023) of stripe ``s``, computed when it leaves:

- ``p = x - W / 2`` (signed). If ``p < 0``, ``g = grid[0]``. Otherwise
  ``l = p / W``; if ``l >= C - 1``, ``g = grid[C-1]``; else, with
  ``w = p mod W``,
  ``g = grid[l] + (((grid[l+1] - grid[l]) * w) >> log2(W))`` (signed).
- ``factor = DOSE_TABLE[lane n][g >> 4]``, for pixel ``n`` of its beat.
- ``full = (factor * coverage) >> DOSE_SHIFT``
- ``dose = sat12(full)``, ``excess = min(full - dose, 65535)``

The grid of stripe ``s`` is the one of the stripe whose pixels are dosed, so
every stripe's own density, and the residual of the stripe before it, shape
its doses.

Throughput and latency
----------------------

With the rasterizer sending and the blanker ready in every cycle, a stripe
takes at most ``8192 + 20 + C`` cycles from its beat 0 to the next stripe's
beat 0, and the gap from the last dose beat of a stripe to the first of the
next is at most ``20 + C`` cycles (36 at 16 columns). Between stripes,
beat 0 of the next stripe waits in the four-beat input buffer until the
grid is built. The buffer still takes beat 0 and up to three beats after it,
and ``s_axis_tready`` is then low until the grid is ready. Configuration
beats sent before beat 0 are carried out while the grid is built.

A beat that owes no output beat (a configuration write, or a pixel beat of
a stripe with no valid predecessor) needs no place in the output buffer.
Input beats are taken in order, though, so such a beat waits for the
blanker when it is behind a beat that owes one.

The block holds ``s_axis_tready`` low only between stripes, during reset,
during memory BIST, and when the beats in flight would fill the output
buffer (the blanker holding ``m_axis_tready`` low).

A read response reaches ``m_axis_tvalid`` 17 cycles after its beat is taken
when the output buffer is empty and the read does not wait behind beat 0 of
a stripe. The output buffer holds 18 beats, its output and skid registers
included. With ``m_axis_tready`` low, the block takes 18 beats that owe an
output beat, and 4 more into the input buffer, before ``s_axis_tready``
falls. ``s_axis_tready`` rises again at most four edges after an output
transfer. Between stripes, with the blanker ready, ``s_axis_tready`` is low
for at most ``C + 20`` cycles.

Reset
-----

``rst_n`` low clears every register at once. Its rising edge is taken into
``clk_pix`` by a two-stage synchronizer, so the block leaves reset at the
second ``clk_pix`` edge after ``rst_n`` rises. The minimum reset pulse is four
``clk_pix`` periods with the clock running. There is one functional clock
domain, so there is no partial reset.

After reset the registers hold their reset values, both streams are idle
(``s_axis_tready`` and ``m_axis_tvalid`` low), the stripe buffer holds no
valid stripe, and the block waits for a frame start. The dose tables are
undefined after every reset and every BIST run, and must be written before
the second stripe of the next frame begins (its first stripe sends no dose
beats). ``s_axis_tready`` rises at most four clock edges after
the reset is released, and a beat can be sent in the first cycle that it is
high.

Every beat that was taken before ``rst_n`` falls and has not been
transferred on the output stream is lost, including a read response that is
held on the port. ``m_axis_tvalid`` falls with ``rst_n``, without waiting for
a clock edge, so no transfer completes at an edge where ``rst_n`` is low. A
read of a register taken after the reset returns its reset value.

Memory BIST
-----------

``mbist_en`` rising starts a run. It is sampled by one register, so the
input stream can still transfer a beat at the first three rising edges of
``clk_pix`` at which ``mbist_en`` is high, and ``s_axis_tready`` is low from
the fourth. Edges at which the block is still in reset do not count, so with
``mbist_en`` high as a reset ends they are the third to fifth edges after
``rst_n`` rises. The block carries out every beat taken, those three included,
lets each reach the output buffer (which keeps draining to the blanker), and
then tests all 12 macros at once with March SS
(``{up/down w0; up(r0,r0,w0,r0,w1); up(r1,r1,w1,r1,w0);
down(r0,r0,w0,r0,w1); down(r1,r1,w1,r1,w0); up/down r0}``, 22 operations a
word, with all-zero and all-one words). A run takes 11,264 operations on the
stripe-buffer macros. With the pipeline empty, ``mbist_done`` rises at the
11,274th ``clk_pix`` edge after ``mbist_en`` rises. The test starts
only when every beat taken is in the output buffer, so with the output
buffer full it waits for the blanker.

When it ends, ``mbist_done`` rises, ``mbist_fail`` shows whether any macro
failed, and BIST_FAIL and BIST_ADDRESS hold the flag and the first failing
address of each macro. ``mbist_done`` stays high until ``mbist_en`` falls.
``mbist_done`` falls at the second ``clk_pix`` edge after ``mbist_en`` falls,
and ``s_axis_tready`` rises at the fourth. ``mbist_en`` must stay low until
``mbist_done`` has fallen. The block then returns to the functional mode,
waits for a frame start with no valid stripe, and needs its dose tables
written again. A new run can be requested at once, and the block carries
out every beat taken at that request before its test starts, as above;
after a shorter low time (one edge) it can also take a beat at the fourth
edge with ``mbist_en`` high, and carries it out like the others. With the
pipeline empty, the new run's ``mbist_done`` rises at the 11,274th
``clk_pix`` edge after ``mbist_en`` rises for any low time of two edges or
more, and at the 11,275th after a low time of one edge. ALPHA, BETA,
DENSITY_GAIN, RESIDUAL_GAIN, DOSE_SHIFT and SYNC_ERROR keep their values
across a run. The BIST results stay readable until the next run or reset.
``mbist_en`` must stay high until ``mbist_done`` rises. Note that a stripe
that was entering or leaving when ``mbist_en`` rose is lost, so the blanker
sees a stripe without ``m_axis_tlast`` and must resynchronize on
``m_axis_tuser[1]``. A beat that the rasterizer holds on the input port
during the run is taken when the block returns to the functional mode, and
is dropped unless it is a frame start or a configuration beat.

A reset during a run ends it. ``mbist_done`` and ``mbist_fail`` stay low,
BIST_FAIL and BIST_ADDRESS read 0, and the contents of all 12 macros are
undefined. ``mbist_en`` must be low when the reset ends, or a new run
starts.

Test modes
----------

With ``test_mode`` high, every register is clocked from ``scan_clk`` and
``rst_n`` acts on the registers directly. With ``scan_en`` also high,
``scan_clk`` is divided into four shift clocks: ``shift_clk(k)`` passes
every fourth ``scan_clk`` pulse, and shift clocks 0 to 3 rise on successive
``scan_clk`` periods. ``scan_phase`` toggles on every ``shift_clk0`` edge,
so the tester can find the phase of the division and strobe every scan pin
against ``shift_clk0``. In capture (``scan_en`` low) all registers see every
``scan_clk`` pulse. While ``test_mode`` and ``scan_en`` are high,
``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` are
held low. The memories are not clocked in either test mode.

``test_mode`` must not change while either clock runs. To enter test mode,
take ``rst_n`` low, stop ``clk_pix``, then raise ``test_mode`` and start
``scan_clk``. Every beat in the block is lost, as at a reset. In test mode
the block leaves reset as ``rst_n`` rises, and ``s_axis_tready`` rises at the
first ``scan_clk`` edge after the release. In capture, register accesses work
as in the functional mode, clocked by ``scan_clk``. Table accesses and pixel
beats give no defined result, because the memories are not clocked. When
``scan_en`` rises, a beat held on the output port is withdrawn without a
transfer, which AXI4-Stream does not allow in the functional mode. After
shift the registers hold no functional state, so the block must be reset
before the streams are used again.

To leave test mode:

1. Take ``rst_n`` low with ``test_mode`` still high.
2. Take ``test_mode`` low with ``rst_n`` still low, and start ``clk_pix``.
3. Take ``rst_n`` high after at least the minimum reset pulse.
4. Write the configuration and dose tables again.

Concurrent requests
-------------------

The table lists the places that we found in the architecture where two
requests can meet on one register, table entry, port or resource, with the
outcome from the sections above. Every case has one outcome, and none leaves
the order free. The one meeting that is not allowed at all is a change of
``test_mode`` while a clock runs. The last column names the bench run
(``+test=``) and, for ``concurrency``, the check in it that fails when the
outcome breaks.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - bench
   * - write and read of one register
     - never in one beat; in neighbouring beats the read after the write
       returns the new value and the read before it the old one, for the
       grid weights, DOSE_SHIFT and table entries
     - ``concurrency``: write and read of one register in neighbouring
       beats (grid weights), table write next to a lane read of the same
       entry, DOSE_SHIFT write next to a dose; ``config``
   * - table write while a lane reads the same entry
     - the dose beat before the write uses the old factor and the one after
       it the new factor, also in neighbouring cycles; other lanes and
       entries are not touched
     - ``concurrency``: table write next to a lane read of the same entry;
       ``config``
   * - DOSE_SHIFT write next to a dose beat
     - as for a table write
     - ``concurrency``: DOSE_SHIFT write next to a dose; ``config``
   * - grid weight write while a stripe enters or its grid is built
     - applies from the next stripe whose beat 0 comes after the write
     - ``config``
   * - STATUS write next to a sync fault
     - the write clears the faults before it only
     - ``concurrency``: STATUS write next to a sync fault; ``frames``
   * - pixel beat while waiting for a frame start
     - dropped, not counted, and never sets SYNC_ERROR
     - ``concurrency``: pixel beats while waiting for a frame start;
       ``frames``
   * - configuration beat between two pixel beats, in mid-word or at a
       stripe boundary
     - carried out at its place; the stored pixels and the doses are
       unchanged apart from the effect of the access
     - ``concurrency`` (every check in the second stripe); ``config``
   * - blanker stalls at a stripe boundary
     - the last dose beat, the responses to reads sent between the stripes
       and the first dose beat of the next stripe leave in input order,
       each held unchanged while ``m_axis_tready`` is low; beat 0 of the
       next stripe then waits for the grid and for the output buffer
     - ``concurrency``: back-pressure at a stripe boundary;
       ``backpressure``
   * - ``mbist_en`` rising during a transfer
     - beats can still be taken at the first three edges with ``mbist_en``
       high; every beat taken is carried out and leaves before
       ``mbist_done`` rises with the blanker ready; a beat held on the port
       is taken after the run
     - ``concurrency``: BIST entry during a transfer; ``bist``
   * - memory BIST and the registers
     - weights, DOSE_SHIFT and SYNC_ERROR kept; stripe state cleared; dose
       tables undefined
     - ``concurrency``: after memory BIST; ``bist``
   * - reset during a configuration read
     - the read and every other beat not yet transferred are lost;
       ``m_axis_tvalid`` falls with ``rst_n``; a read after the reset
       returns the reset value
     - ``concurrency``: reset during configuration reads; ``reset``
   * - reset during memory BIST
     - the run ends, ``mbist_done`` stays low, the results read 0
     - ``concurrency``: reset during memory BIST
   * - ``mbist_en`` high when a reset ends
     - a new run starts
     - not checked
   * - test mode entry during a transfer
     - only with ``rst_n`` low and ``clk_pix`` stopped, so the transfer is
       lost as at a reset; outcome not defined otherwise
     - ``shift`` (the stated order)
   * - ``scan_en`` rising with a beat on the output port
     - the beat is withdrawn; the block needs a reset
     - ``shift`` (quiet outputs in shift)
