.. ============================================================================
.. model.rst   Reference model and test case generator
.. ============================================================================

=======================================
Reference model and test case generator
=======================================

1 Model
=======

The reference model is a bit-exact, timing-free description of
``overlay_engine`` as "Overlay engine: ports, registers, results" specifies
it. It is written in Python 3.11 with the standard library only, apart from
the RTL and before it. The model takes the pixel beats in the order in which
the writer takes them and the register accesses in the order in which they
complete. An ROI is correlated and fitted at the moment its 512th beat
arrives, and a target is emitted as soon as it has closed and none of its
ROIs is still being written. Nothing in the results depends on time, so one
pass over a stimulus gives every result word and every register value.

STATUS.BACKPRESSURE is the one field that depends on the timing of the result
stream. The model has no clock, so a stall is an event of the stimulus
(``result_stall``), given for a rising edge of core_clk with ``res_tvalid``
high and ``res_tready`` low. It sets the sticky bit, which CLEAR and a core
reset clear and a cfg reset leaves as it is, like the other sticky bits.

DROPS counts dropped ROIs up to 65535 and then holds that value, as in
register-map revision 1.3, while TARGETS wraps at 65536 because the sequence
number is its low byte. CLEAR and a core reset zero DROPS, and a cfg reset
leaves it. The model takes events in order, so a drop given after a CLEAR
counts from 0. This is also the outcome of a drop in the core cycle in which
CLEAR acts.

Each beat is written to the bank pair of its ROI type, beat ``b`` of row
``r`` to the west bank at ``4r + b`` for ``b`` below 4 and to the east bank
at ``4r + b - 4`` otherwise. The model also keeps the ROI as 64 rows of
64 pixels, taken straight from the beats. Before a fit it rebuilds every row
from the bank words, as the mirror feeder reads them, and stops with an error
if the two differ.

The rules of the model and the sections of the specification that they
come from are listed in the table below.

=================================================== ======================
Rule                                                Section
=================================================== ======================
beat and pixel order, ROI type bits                 2.1
bank pair of an ROI type and bank addresses         2.2
framing checks and drops                            2.3
pass and target table, closing, FLUSH, emission     2.4
WINDOW and SEARCH_START taken when a target opens   2.5
result words and sequence number                    3
centers, overlay and TIS                            3.1
lane scores                                         4.1
peak, lowest lane on a tie, fraction, FIT           4.2
register map, fields, reset values                  5
DROPS held at 65535, TARGETS wraps at 65536         5
STATUS.BACKPRESSURE set by a result stall            5
responses, range checks, strobes, addresses         5.1
what each reset clears and keeps                    6
search range of LANES                               7
=================================================== ======================

LANES is a parameter of the model from 24 to 40, with 32 as the default.

2 Running
=========

The commands below are run from the top of the repository.

================================================ ==================================================
Command                                          Action
================================================ ==================================================
``python3 model/overlay_model.py``               self-check of the model at LANES 24, 32 and 40
``python3 model/gen_cases.py``                   writes every case into ``tests/cases`` for LANES 24, the lane count built
``python3 model/gen_cases.py --lanes N``         writes the cases for LANES ``N``
``python3 model/gen_cases.py --out DIR``         writes the cases into ``DIR``
``python3 model/gen_cases.py --check``           regenerates into a scratch folder and fails if a
                                                 committed file differs, is missing or is stale
================================================ ==================================================

Both scripts end with a line ``N passed, N failed`` where they check, and
exit non-zero on any failure. The generator runs in a few seconds.

The self-check covers the fraction against exact rational rounding at
20,000 random points and at the hand cases of section 4, the peak on either
edge lane and on a tie, a synthetic target whose eight centers must lie
within a pixel of the drawn ones (they come within 0.2 pixel), every
response code of the register port, the framing drops, the wrap of TARGETS
and the sequence number, DROPS held at 65535 (from 65,534 set directly) and
cleared by CLEAR and by a core reset but not by a cfg reset, CLEAR, each
reset alone and together, and BACKPRESSURE (clear after words without a
stall, set by one stall, kept by a cfg reset, cleared by CLEAR and by a core
reset).

3 Synthetic targets
===================

An overlay ROI holds two pairs of bars symmetric about a chosen center with a
sub-pixel offset. A pixel takes the part of its width that each bar covers,
so the offset shows in the grey levels. A background of 20 to 45 with a
slight slope, a gain that varies by up to 6% along the bars and Gaussian
noise of 2.5 grey levels are added, and the values are rounded and held to
0 to 255. The bars are listed in the table below.

=========== ====================== ==================== ==================
Layer       Distance from center   Width                Amplitude
=========== ====================== ==================== ==================
inner       3.5 and 8.0 pixels     2.0 and 2.5 pixels   110 and 90
outer       6.0 and 10.5 pixels    3.0 and 2.0 pixels   120 and 80
=========== ====================== ==================== ==================

Every bar lies within 12 pixels of its center, so the widest window sees
the whole pattern. Y ROIs are drawn with horizontal bars and then
transposed. In the 0 degree pass the outer center is the inner center plus
overlay plus TIS, and in the 180 degree pass the inner center minus overlay
plus TIS. Overlay is drawn within 1.5 pixels and TIS within 0.3 pixel, so
the result words are plausible figures. The generator stops if a center of a
synthetic target is more than a pixel from the drawn one or is fitted on an
edge lane.

4 Cases
=======

Every case is written in the format of "Bench test case files", with a
first line that names the generator and LANES. Each case assumes that both
resets have been applied before it starts. The cases are listed below, with
their sizes at LANES 24.

========= ======= ===== =========================================================================
Case      Targets kB    Content
========= ======= ===== =========================================================================
workload  6       504   back-to-back synthetic targets, ROIs in random order within each pass,
                        no idle items; the sustained workload of the throughput figure
random    3       252   random pixels, random legal WINDOW and SEARCH_START written before each
                        target, for random back-pressure
dr1       4       337   SEARCH_START 12 with WINDOW 12, then 52 - LANES with WINDOW 8, twice, at
                        full rate; each ROI gives another center under the other settings;
                        STATUS at the end, with BACKPRESSURE 0
dr3       5       421   ``res_tready`` held low for 32,000 cycles while five targets stream
dr4       4       262   fourth 180 degree ROI dropped; third 180 degree ROI dropped and no fourth,
                        closed by FLUSH; a 0 degree pass of three ROIs, then a whole target
framing   271     255   stray beats, first beat mid-ROI, changed type bits, early and missing
                        ``pix_tlast``, every row of the pass table, a 180 degree ROI with no open
                        target, a target with every ROI dropped, FLUSH mid-ROI, FLUSH with no
                        open target, 260 one-beat targets that wrap the sequence number
csr       4       151   reset values, every response code, range ends and reserved bits of
                        WINDOW and SEARCH_START, partial strobes, read-only registers, unmapped
                        and unaligned addresses, CONTROL, CLEAR, settings written mid-target
peaks     18      392   peaks on lane 0 and lane LANES - 1, ties, flat and zero ROIs, fractions
                        of 128, -128, 1, -1, 64, -64 and 0 at and near halves, full scores,
                        then an interior peak on every lane
short     2       168   two synthetic targets after writes of WINDOW, SEARCH_START and CLEAR
========= ======= ===== =========================================================================

The first fifteen ROIs of the peaks case each have a target of their own,
closed by FLUSH, so each center appears alone in one overlay word and one TIS
word. Its exact scores
come from ROIs in which each row holds a single pixel pair at ``c - 1`` and
``c + 1``, so that the row adds its product to candidate ``c`` alone. The
largest scores come from an ROI of 255 everywhere (49,939,200 on every lane)
and from a ridge of 255 that falls by 5 a pixel, whose peak would move if
the sums were kept in 25 bits. The generator checks the lane, fraction and
FIT bit of every entry.

A lane walk follows, with a peak on each lane from 1 to LANES - 2, eight ROIs
to a target. The three scores around each peak are drawn with ``D`` between
24 and 119 and kept only if a change of one or two in any of them moves the
fraction, so every lane's sum is seen exactly as a peak and as a neighbour.
Peaks on odd lanes score between 600,000 and 1,100,000, which sets the upper
bits of the accumulators, and those on even lanes between 2,000 and 60,000.

In the framing case the ROI whose 512th beat lacks ``pix_tlast`` is flat. If
its pair were taken as full, it would be fitted on lane 0 and set its FIT bit
in the target's status word and in STATUS, where the dropped ROI must leave
both at 0.

The csr case writes new settings after the first ROI of a target (512 beats
after its first beat). That target keeps the values it opened with, and the
next target takes the new ones. Both targets are drawn near a center that
lies inside only one of the two search ranges, and the generator checks that
every ROI concerned would give another center under the other settings.

5 Timing-free stimulus
======================

The bench may stretch beats and stall the result stream, so the cases are
written to give the same results under any such timing. The rules below
are kept by the generator, which stops if one is broken.

* STATUS, TARGETS and DROPS are read only after item 0x62 for every word
  expected so far and item 0x61, and never in the middle of an ROI. At that
  point BUSY equals OPEN, and INPUT_EMPTY is 1.
* The FIT bit of STATUS is masked when only ROIs of the open target could
  have set it, since such an ROI may be fitted after the read.
* FLUSH between ROIs follows item 0x61. FLUSH in the middle of an ROI is
  written at least six beats after its first beat, without item 0x61.
* Every write of CONTROL that sets FLUSH or CLEAR is followed by an idle of
  16 cycles before the next beat.
* CLEAR is written only with no target open, after items 0x62 and 0x61.
* The bench plays the random, dr4, framing, csr and peaks cases with its own
  random ``res_tready`` pattern, so any word may stall in them. In these
  cases STATUS is read only where BACKPRESSURE is certain: before the first
  word after reset or CLEAR (0), or after a held word (1). A held word is
  the first word after item 0x62 for every word so far and item 0x64, and
  the model takes one stall as it is emitted. The other cases run with
  ``res_tready`` high, and the dr1 case reads STATUS at its end with
  BACKPRESSURE 0.
* Settings meant for a target are written before its first beat, and
  settings meant only for later targets at least 512 beats after it.

6 Interpretations
=================

The specification leaves the points below open or silent. The model and the
cases take the reading given for each.

1. CLEAR zeroes TARGETS and DROPS as well as the sticky bits and the masks
   of STATUS. Section 5 names only the sticky bits and the masks, but the
   coincidence table of section 5.2 says that a target emitted as CLEAR
   acts is "counted after or cleared". The sequence numbers after a CLEAR in
   the csr and short cases rest on this reading. It is the constant
   ``CLEAR_ZEROES_COUNTERS`` of the model.
2. INPUT_EMPTY is 1 whenever no accepted beat waits for the writer, whether
   or not an ROI is half written, as section 5 defines it and the block
   does. The cases wait for INPUT_EMPTY only between ROIs; the bench's
   backpressure run reads it inside an ROI.
3. FLUSH and CLEAR act at the core_clk edge after their write is taken
   (section 5.1). The cases still leave 16 idle cycles after each such
   write.
4. The fourth ROI of a 180 degree pass closes its target at its first beat,
   before it is known whether it will be dropped. A target whose fourth
   180 degree ROI is dropped therefore closes without FLUSH, and a FLUSH after
   it has no effect. The dr4 case shows this and also a 180 degree pass of
   three ROIs, one of them dropped, that only FLUSH closes.
5. An interior peak always has a lower left neighbour, because a tie goes to
   the lowest lane. ``D = 0`` is then reached only at lane 0 with equal
   scores, which is an edge as well, and a fraction of -128 needs
   ``a = b - 1`` and ``c <= b - 511``. The model still treats ``D = 0`` as
   flat wherever it arises.
6. A write with a strobe low to an unmapped or unaligned address returns
   DECERR in the model, the address check coming first. No case depends on
   this.
7. A write of 0 to CONTROL returns OKAY and does nothing. A write that sets
   FLUSH or CLEAR together with a reserved bit returns SLVERR and does
   nothing.
8. A beat without ``first`` after core reset is discarded as a stray and sets
   STATUS.STRAY, since the port is then idle.
9. A dropped ROI has no FIT bit and a center of 0, and a first beat that
   carries ``pix_tlast`` is an ROI dropped at that beat. The 260 one-beat
   targets of the framing case rely on the second point.
10. The FIT bit of STATUS is set when an ROI is fitted, which can be before
    its target is emitted.
11. A cfg reset alone followed by the short case leaves TARGETS counting
    from its old value. Under reading 1 the CLEAR at the start of the case
    restores the sequence numbers, but the bench must still see that no
    target from before the reset is in flight.

7 Limits of the case format
===========================

The points below cannot be expressed in "Bench test case files", so the
model's self-check covers them instead or the bench must.

* There is no item for a reset, so every reset behaviour is checked only by
  the model's self-check, and the bench applies resets itself.
* A case cannot give the bench's random stalls, so BACKPRESSURE in a case
  shows the held words alone. Whether a single random stall sets it, and
  whether a cfg reset keeps it, is checked by the bench's backpressure run.
* The wrap of TARGETS at 65,536 and the hold of DROPS at 65,535 would need
  files of several megabytes. The cases wrap only the 8-bit sequence number,
  and the bench's backpressure run reaches the hold of DROPS with its own
  traffic.
* Expected words carry no mask, so every word of a case must be fully
  determined, and the outcomes that section 2.5 leaves free are not tested.
* The LANES that a case was written for is given only in its first line.
  The csr case reads CONFIG, which fails at once on a mismatch, but the
  other cases only fail in their words.
