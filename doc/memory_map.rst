Memory map
==========

The new SRAM release withdraws the 256 x 64 single-port macro
(``fakeram_256x64``, 16.72 x 42.0 um) that each lane used for its three
memories. Every memory keeps its 256 x 64 wrapper interface and is rebanked
inside the wrapper onto two macros of the release. A lane has six macros,
48 at eight lanes.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper and instance
     - split
     - macros
     - read path after the macro
   * - microcode
     - ``slc_ucode_mem`` as ``u_ucode``
     - by width
     - ``u_bank_lo``, ``u_bank_hi``: ``fakeram7_256x32`` (8.36 x 42.0 um)
     - none: the halves go straight to the instruction register
   * - stream buffer 0
     - ``slc_sbuf_mem`` as ``u_dp.u_sport.u_sbuf0``
     - by depth
     - ``u_bank0``, ``u_bank1``: ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 2:1 mux on a registered bank select
   * - stream buffer 1
     - ``slc_sbuf_mem`` as ``u_dp.u_sport.u_sbuf1``
     - by depth
     - as stream buffer 0
     - as stream buffer 0

Macros of one lane
------------------

The final netlist keeps each macro under its RTL path, joined by dots into
one name. In the top's netlist each lane is ``g_lane[i].u_lane`` (i = 0 to
7), so lane 3's low microcode bank is
``g_lane[3].u_lane/u_ucode.u_bank_lo``. A word w of a memory is at the
macro address w less the first word of its bank, and its bits stand in the
macro's bits as the table gives them. ``make memory-map`` holds the lane's
netlist to this table (see Checking the map).

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - memory
     - words
     - select
     - bits
     - macro bits
   * - ``u_ucode.u_bank_lo``
     - ``fakeram7_256x32``
     - microcode
     - 0 to 255
     - none
     - 31:0
     - 31:0
   * - ``u_ucode.u_bank_hi``
     - ``fakeram7_256x32``
     - microcode
     - 0 to 255
     - none
     - 63:32
     - 31:0
   * - ``u_dp.u_sport.u_sbuf0.u_bank0``
     - ``fakeram7_128x64``
     - stream buffer 0
     - 0 to 127
     - addr[7] = 0
     - 63:0
     - 63:0
   * - ``u_dp.u_sport.u_sbuf0.u_bank1``
     - ``fakeram7_128x64``
     - stream buffer 0
     - 128 to 255
     - addr[7] = 1
     - 63:0
     - 63:0
   * - ``u_dp.u_sport.u_sbuf1.u_bank0``
     - ``fakeram7_128x64``
     - stream buffer 1
     - 0 to 127
     - addr[7] = 0
     - 63:0
     - 63:0
   * - ``u_dp.u_sport.u_sbuf1.u_bank1``
     - ``fakeram7_128x64``
     - stream buffer 1
     - 128 to 255
     - addr[7] = 1
     - 63:0
     - 63:0

Address and bit mapping
-----------------------

.. list-table::
   :header-rows: 1

   * - memory
     - word w, bits b of the original memory
     - macro, address, bits
   * - microcode
     - w = 0 to 255, b = 31:0
     - ``u_bank_lo``, address w, bits b
   * - microcode
     - w = 0 to 255, b = 63:32
     - ``u_bank_hi``, address w, bits b - 32
   * - stream buffer
     - w = 0 to 127, b = 63:0
     - ``u_bank0``, address w, bits b
   * - stream buffer
     - w = 128 to 255, b = 63:0
     - ``u_bank1``, address w - 128, bits b

Both microcode macros are enabled together, so a fetch reads both halves in
one cycle with no gate behind them. A stream buffer enables only the bank
that ``addr[7]`` selects, which halves its read energy. ``addr[7]`` of the
read is registered and drives the output mux. As with the original macro,
the word is valid in the cycle after the read only.

Read latency
------------

The address is taken by the macro at one edge and the word is registered
at the next, as before. The macro's Liberty view is typical only, with a
clock-to-output of 218 ps; with the 10% derate that applies to it, the
stream buffer path is 240 ps, one mux level and the flip-flop's setup,
well inside the cycle. Figures that rest on this view are estimates.

The testbench's latency checks were written against a reference model with
the original 256 x 64 memories. They are run on the rebanked RTL and, with
``make bench-original``, on the same RTL with single 256 x 64 behavioural
memories in place of the two wrappers; both must pass unchanged.

Checking the map
----------------

``make memory-map`` (``scripts/memory_map.py``, part of ``make checks``)
reads the table of Macros of one lane from this page and holds the final
netlists to it:

* the lane's netlist has exactly the six instances of the table, each of
  its macro type;
* the top's netlist instantiates every lane as ``g_lane[i].u_lane``;
* a testbench loads eight words (0, 5, 77, 127, 128, 133, 200 and 255) of
  each memory through the lane's configuration port, low half first, with
  a pattern that differs in every word and memory. It then reads each
  macro's array by its instance name and expects every word of its range at
  its macro address and in its macro bits, and reads every word back
  through the port.

Because the words of both banks of a stream buffer are written in rising
order, a bank that took a word of the other bank, or both banks enabled
together, would hold the later word and fail. The simulation runs on the
cells' Liberty functions without timing, as the scan check does, with the
macros' models in ``tb/models``. ``MEMORY_MAP`` names another copy of this
page. Results go to ``build/checks/memory_map``.

The map was checked on the final netlists that the sign-off runs read,
``build/lane/final.v`` of ``lane_signoff_2`` (sha256 ``6d7f7bfef9419acf``)
and ``build/cluster/final.v`` of ``cluster_signoff``
(``366d63ab37101bfb``), with ``memory map: PASS``. Each planted fault below was a copy of this page
given as ``MEMORY_MAP``:

============================== ===========================================================
planted map                    result
============================== ===========================================================
banks of stream buffer 0       8 words wrong in both banks of ``u_sbuf0``, the first
swapped (words and select)     ``u_bank1`` word 5 with a word written later:
                               ``memory map: FAIL``
bits of the two microcode      16 words wrong in ``u_ucode.u_bank_lo`` and
halves swapped                 ``u_ucode.u_bank_hi``: ``memory map: FAIL``
``fakeram7_256x64`` for the    the netlist's ``fakeram7_128x64`` differs from the map at
stream buffer banks            ``u_dp.u_sport.u_sbuf0.u_bank0``: ``memory map: FAIL``
============================== ===========================================================

The check does not cover timing of the macros, which rests on their
typical-only view, or a lane of the top other than through its name, since
every lane is the same netlist.

Macro list
----------

The technology set-up builds the list of SRAM macros from the installed
kit's LEF files, leaves out every 256 x 64 macro, and fails on any
instance of one in a netlist.
