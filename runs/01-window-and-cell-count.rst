Cell count and window size
==========================

The first synthesis of the full RTL, while the encoder was still being
finished, gave 33,818 cells with 6,283 registers and 2,236,135 um2 including
the macros. The plan sizes the block at about 36,000 cells and leaves the
packer and unpacker window (``WINDOW_BITS``) to be set from 64 to 128 bits
after this count.

The encoder's packer never holds more than 63 bits (the component bound in
the specification), so its window is fixed at 64 and only the unpacker follows
``WINDOW_BITS``. We synthesized the RTL of commit "Restructure the encoder
loop..." at the three ends of the range:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_BITS``
     - Cells
     - Area with macros (um2)
   * - 64
     - 31,985
     - 2,224,541
   * - 96
     - 32,770
     - 2,229,379
   * - 128
     - 33,429
     - 2,235,057

128 comes nearest the planned 36,000 and is now the setting. The rest of the
gap is not filled: no logic is added to reach a size. The decoder unit tests
pass at all three settings, and the scanout latency stays 4 cycles.

The locked ``cells = 72000`` is a ceiling at twice the planned 36,000,
because synthesis settings alone move the count by half. The README compares
the count with the planned 36,000.
