Line map
========

A staged line lives in one slice, in one entry of that slice, and is spread
over the slice's four ``fakeram7_128x64`` macros in two 256-bit beats. Line
bit b is bit b of ``bret_data`` and ``drs_data``, with byte 0 in bits 7:0.

Slice
   The slice index is line-address bits 2:0, where the line address is byte
   address bits 51:6.

Entry
   The entry is whichever free entry the MemSpecRd allocated. It does not
   follow from the address, and the match table holds the key (line-address
   bits 45:3) that finds it.

Word
   Entry e keeps its line at SRAM word 2e (beat 0, line bits 255:0) and word
   2e+1 (beat 1, line bits 511:256). With ``ENTRIES`` below 64 the words from
   2 × ``ENTRIES`` to 127 are unused.

Macro
   Macro m (0 to 3) holds bits 64m+63:64m of each beat. The four macros of a
   slice share the address and write enable, so a beat is written to all
   four at once.

Line bit b therefore sits in

* macro (b mod 256) div 64,
* word 2e + b div 256,
* macro bit b mod 64, which is bit b mod 64 of the macro's ``wd_in`` and
  ``rd_out``.

For a byte k of the line (0 to 63) this is macro (k mod 32) div 8, word
2e + k div 32 and macro bits 8(k mod 8)+7:8(k mod 8).

Example
-------

Take the line at byte address 0x48D340. Its line address is 0x1234D, so
bits 2:0 give slice 5 and the key is 0x2469. Say its hint allocated entry 9
of slice 5. The line is then at words 18 and 19 of the four macros of
``u_slice_5``.

.. list-table::
   :header-rows: 1

   * - Line bits
     - Beat
     - Word
     - Macro
     - Macro bits
   * - 7:0 (byte 0)
     - 0
     - 18
     - 0
     - 7:0
   * - 200
     - 0
     - 18
     - 3
     - 8
   * - 255:192
     - 0
     - 18
     - 3
     - 63:0
   * - 303:296 (byte 37)
     - 1
     - 19
     - 0
     - 47:40
   * - 511:448 (bytes 56 to 63)
     - 1
     - 19
     - 3
     - 63:0

Instances
---------

Each macro is an instance of ``fakeram7_128x64`` inside the ``srf_sram``
wrapper of the slice's staging buffer. Its path has the form
``u_slice_N/<staging buffer>/<macro m>``, with N from 0 to 7 and m from 0 to
3. In the RTL the path is ``u_slice_N/u_staging/bank[m].u_sram/u_macro``.
The flow may flatten the hierarchy inside the slice into one escaped name,
so a script should find a macro by its cell ``fakeram7_128x64`` and its index
m rather than by a fixed path. The block holds 32 such macros and no other SRAM shape. The
withdrawn 64x256 shape is used nowhere.

Test
----

The bench top ``tb/srf_line_map_tb.sv`` tests this map on the RTL
(``make line-map``). With aging and the throttle off, it gives every entry of
every slice a line by one hint, and once all 512 lines are written it reads
the 32 macro models through the RTL paths above. Byte k of each line holds k
in bits 7:2 and two bits of a mark of the address, so every byte of a line and
every 64-bit part of the run differs, and a swapped beat, macro, byte or slice
shows. The design chooses the entry, so the bench finds it by searching the
slice for the entry whose words hold the line's beat 0 where this map puts it.
It then checks all 512 bits against the rule for that entry, and the entry
against the entry field of the line's backend ID. ``make line-map-fault`` runs
the bench with macros 1 and 2 swapped in its expected map, where it must fail.
