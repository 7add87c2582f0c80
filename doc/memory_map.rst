.. ============================================================================
.. memory_map.rst : banking of every logical memory, old and new
.. ============================================================================

=========================
Loftus-ACS memory map
=========================

1 Memories
==========

Each ``acs_port`` partition holds six logical memories in SRAM macros, and the
top holds none. The memory release used for this design withdraws the
two-port fakeregfile_128x64, on which both 128x256 buffers were built. The
buffers move to the two-port fakeregfile_64x64. The tables stay on their
single-port macros. The withdrawn macro appears nowhere in the set-up, the
netlists, the placed and routed designs or the hand-off views of either
level, as ``make check-withdrawn`` shows.

The logical memories of one partition are listed below with their wrappers.

.. table:: Logical memories of acs_port

   ================  ========  ===================  ====================================
   Memory            Words     Wrapper              Use
   ================  ========  ===================  ====================================
   ingress buffer    128x256   ``acs_buf_128x256``  16 slots of 8 flits, TLP payload
   hold buffer       128x256   ``acs_hold_buffer``  16 slots of 8 flits, parked writes
   search level 6    32x46     ``acs_sram_32x46``   the 32 boundaries of level 6
   search level 7    64x46     ``acs_sram_64x56``   the 64 boundaries of level 7
   window table      128x64    ``acs_sram_128x64``  attributes of the 128 windows
   policy table      256x64    ``acs_sram_256x64``  per-function policy
   ================  ========  ===================  ====================================

Search levels 1 to 5 hold the other 31 boundaries in flops (31 x 46 = 1,426
bits) and are not part of this map.

2 Banking, old and new
======================

The banking of every logical memory is given below, with its macro bits. The
totals per memory are equal before and after the change.

.. table:: Banking per partition

   ================  =============================  ============================  =========  =========
   Memory            Old banking                    New banking                   Old bits   New bits
   ================  =============================  ============================  =========  =========
   ingress buffer    4 x fakeregfile_128x64, one    8 x fakeregfile_64x64, two    32,768     32,768
                     64-bit lane each               banks by address bit 6, four
                                                    64-bit lanes a bank
   hold buffer       4 x fakeregfile_128x64, one    8 x fakeregfile_64x64, two    32,768     32,768
                     64-bit lane each               banks by beat and the slot's
                                                    phase, four 64-bit lanes a
                                                    bank, a write port a bank
   search level 6    1 x fakeram_32x46              unchanged                     1,472      1,472
   search level 7    2 x fakeram7_64x28 side by     unchanged                     3,584      3,584
                     side, 46 of 56 bits used
   window table      1 x fakeram7_128x64            unchanged                     8,192      8,192
   policy table      1 x fakeram_256x64             unchanged                     16,384     16,384
   total                                                                          95,168     95,168
   ================  =============================  ============================  =========  =========

The buffer totals work out as follows:

- old: 4 macros x 128 words x 64 bits = 32,768 bits, which is 128 x 256;
- new: 2 banks x 4 lanes x 64 words x 64 bits = 8 x 4,096 = 32,768 bits.

The tables do not change: 32 x 46 = 1,472, 2 x 64 x 28 = 3,584 (of which
64 x 46 = 2,944 bits are used and 64 x 10 = 640 bits are spare), 128 x 64 =
8,192 and 256 x 64 = 16,384. The partition total is 2 x 32,768 + 1,472 +
3,584 + 8,192 + 16,384 = 95,168 bits in either banking.

3 Macro counts and area
=======================

The macro counts and areas follow. Areas come from the kit's abstract LEF
views and are estimates.

.. table:: Macros per partition

   =====================  ==============  ===========  ====  ====  ==========  ==========
   Macro                  Size (um)       Area (um2)   Old   New   Old (um2)   New (um2)
   =====================  ==============  ===========  ====  ====  ==========  ==========
   fakeregfile_128x64     8.36 x 33.60    280.90       8     0     2,247.2     0
   fakeregfile_64x64      8.36 x 28.00    234.08       0     16    0           3,745.3
   fakeram_32x46          6.08 x 11.20    68.10        1     1     68.1        68.1
   fakeram7_64x28         14.63 x 6.00    87.78        2     2     175.6       175.6
   fakeram7_128x64        16.72 x 21.60   361.15       1     1     361.2       361.2
   fakeram_256x64         16.72 x 42.00   702.24       1     1     702.2       702.2
   total                                               13    21    3,554.2     5,052.3
   =====================  ==============  ===========  ====  ====  ==========  ==========

The design holds six partitions, so it has 6 x 21 = 126 macros (78 before the
change): 96 two-port and 30 single-port.

4 Buffer address maps
=====================

Both buffers hold 16 slots of 8 flits, and a flit splits into four 64-bit
lanes. The macro instance of bank b and lane l is ``g_bank[b].g_lane[l].u_rf``
inside either wrapper. A read takes one cycle: the 218 ps access, the two-way
bank select and the wire to the capturing flop. A read of the word written at
the same edge returns the old word, so the sequencer never reads a beat from
the hold buffer at the edge that writes it (Loftus-ACS specification, section
5.2).

4.1 Ingress buffer
------------------

The ingress buffer's address splits into a bank and a word as shown below.

.. table:: Ingress buffer address and data bits

   ==============  =========================================
   Bits            Meaning
   ==============  =========================================
   address [6]     bank (0: words 0-63, 1: words 64-127)
   address [5:0]   word within the bank's macros
   address [6:3]   slot of 8 flits
   address [2:0]   flit within the slot
   data [63:0]     lane 0
   data [127:64]   lane 1
   data [191:128]  lane 2
   data [255:192]  lane 3
   ==============  =========================================

Slots 0 to 7 lie in bank 0 and slots 8 to 15 in bank 1, so a slot never spans
both banks. A write enables the four macros of one bank, and a read enables
the four macros of one bank and registers the bank bit for the output select.
Write and read ports are independent, so a write and a read in the same cycle
may use either bank.

4.2 Hold buffer
---------------

The hold buffer takes two writes a cycle, a peer beat and a return beat, so
every slot spans both banks and each bank has its own write port. The beats of
an item alternate between the banks, starting from the bank that the item's
first beat took. That bank is the slot's phase, one flop for each of the 16
slots, set when the item's first beat is written. Flit f of slot s is stored
as shown below.

.. table:: Hold buffer location of flit f in slot s

   ==============  =========================================
   Field           Value
   ==============  =========================================
   bank            phase of slot s XOR f[0]
   word [5:2]      s
   word [1:0]      f[2:1]
   data [63:0]     lane 0
   data [127:64]   lane 1
   data [191:128]  lane 2
   data [255:192]  lane 3
   ==============  =========================================

Each bank holds words 0 to 63, four flits of every slot. The totals of
section 2 do not change, because the banks, lanes and words are the same and
only the mapping of flits to them differs.

A first beat takes its phase from registered state alone. It takes the bank
that a waiting return beat does not need, else the bank that the other lane's
item in progress does not write in that cycle, else bank 0. The peer beat is
always written. A return beat that meets it in its bank waits one cycle in a
single register and is written in the next cycle, when its bank is free
because both lanes alternate.

Each bank's write port is driven from registers of its own, loaded one edge
ahead from the peer beat, the waiting return beat or the new return beat, in
that order. The slot lookup and the bank choice therefore stay off the
macros' pins, and a beat is read no earlier than two edges after it leaves
the write stage.

A read enables the four macros of one bank. The egress feed keeps the bank of
each queued packet's next beat in the packet's entry. The bank is loaded from
the slot's phase when the packet is queued and flips at every read, so no
phase lookup stands before the macros' read enables. A packet that streams
past the buffer and then finds the output queue full reads its remaining
beats back from its slot, with the phase sampled once its first beat is
written, XOR the beat's lowest bit. The bank bit is registered for the output
select.

The banking keeps the state below in flops outside the macros. It is logic,
not memory, and is left out of the bit totals of section 2.

.. table:: Hold buffer state outside the macros, per partition

   ==============================  =====  ========================================
   State                           Flops  Use
   ==============================  =====  ========================================
   slot phases                     16     bank of each slot's first beat
   lane phases                     2      bank of each lane's item in progress
   waiting return beat             264    valid, bank, 6-bit word, 256-bit flit
   bank write registers            526    per bank: enable, 6-bit word, 256-bit
                                          flit
   feed banks                      4      next read bank of three queued packets
                                          and of the bypassed packet
   output bank select              1      bank of the last read
   ==============================  =====  ========================================
