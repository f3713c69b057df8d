.. ============================================================================
.. cases.rst   Format of the bench's test cases
.. ============================================================================

=====================
Bench test case files
=====================

1 Files
=======

Each case ``NAME`` is two files in ``tests/cases/``, both read by
``$readmemh``. They are written by the reference model's generator and are
committed with it.

* ``NAME.stim.hex`` holds the stimulus, one 80-bit item a line (20 hex
  digits), ending with an end item.
* ``NAME.expect.hex`` holds the expected result words in order, one 36-bit
  entry a line (9 hex digits), ending with the entry ``F00000000``.

The first line of each file may be a ``//`` comment naming the generator.

2 Stimulus items
================

An item has four fields: ``code`` in bits 79:72, ``addr`` in 71:64, ``aux``
in 63:32 and ``value`` in 31:0. A beat uses bits 63:0 as its data. The items
are processed in order. A beat waits for its handshake, and any other item
starts only after every earlier beat has been accepted. The codes are listed
below.

=========== =====================================================================
Code        Item
=========== =====================================================================
0x00-0x1F   pixel beat: ``pix_tuser = code[3:0]``, ``pix_tlast = code[4]``,
            ``pix_tdata = bits 63:0``
0x40-0x43   register write of ``value`` to ``addr``, all strobes set; the response
            must be ``code[1:0]``; the next item waits for the response
0x44-0x47   as 0x40, with ``csr_wstrb = aux[3:0]``
0x50-0x53   register read of ``addr``; the response must be ``code[1:0]`` and
            ``rdata & aux`` must equal ``value & aux``
0x60        idle: ``pix_tvalid`` low for ``value`` cycles
0x61        wait until STATUS.INPUT_EMPTY reads 1, polling STATUS
0x62        wait until ``value`` result words have been received in all
0x63        hold ``res_tready`` low for the next ``value`` cycles, while the
            following items go on
0x64        hold ``res_tready`` low at the next rising edge of core_clk at which
            ``res_tvalid`` is high, for that edge alone, while the following
            items go on
0x7F        end of the case: wait for every expected word, then 200 more cycles
            in which no word may arrive
=========== =====================================================================

The bench may add its own gaps between beats and its own ``res_tready``
pattern, since no result depends on timing in a case written this way. A case
never writes FLUSH while a first beat could still be in the input buffer: it
waits with item 0x61 first.

3 Expected words
================

Bit 32 of an entry is ``res_tlast`` and bits 31:0 are ``res_tdata``. Bits
35:33 are 0 except in the end entry.
