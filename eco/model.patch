diff --git a/model/mic_model.py b/model/mic_model.py
index 2bc721e..2bdb131 100644
--- a/model/mic_model.py
+++ b/model/mic_model.py
@@ -4,6 +4,39 @@ The model works on whole array cycles for the slots and on whole transfers for
 AXI4 and AHB-Lite. Every memory word holds a tuple of the values that the
 specification allows it to have, so that outcomes it leaves free (a store in
 flight at a reset, a burst cut by a reset) can be checked exactly.
+
+Release 1.1 adds the cycle counter and the conflict time stamp (Cattail-MIC
+interface, Conflict time stamp (release 1.1)): CONFLICTCYCLE (0x34),
+CONFLICTFIRST (0x38) and CYCLE (0x3C). ``MicModel(release=(1, 0))`` gives the
+release 1.0 behaviour, in which these addresses are unmapped and read as zero.
+
+Cycle numbers. The model has no clock, so it does not count cycles itself.
+The caller gives each slot cycle its number: ``slot_cycle(fires, cycle)``.
+Where the caller knows the number, it passes an integer, the spec's cycle
+``c`` (the fire sampled at array edge ``c + 5`` after the array reset's
+release); the first fire that is taken after an array reset is cycle 0. The
+program generator places every fire on a line of its program, but the array
+edge at which the bench plays that line is known only at run time, because
+the lanes meet at syncs whose length depends on the clock crossing. It
+therefore passes ``FireCycle(serial)``, the serial of the fire's slot line
+in the program (0 for the first ``c`` line), and the bench turns that into the
+cycle number of the edge that sampled the fire. The stamp keeps whatever it
+was given, modulo 2^32 for an integer, and a read of CONFLICTCYCLE returns it
+(None when the stamped cycle had no number, which no program may check).
+
+CYCLE itself depends on the array edge at which a read is performed, which a
+transfer-level model cannot know: ``reg_read(0x3C)`` returns ``CYCLE_AT_READ``
+unless the caller passes the read's cycle number (``cycle=``), and the bench
+checks such a read against the edge ``S`` of its transfer (``S - 4``).
+
+Order around a write to CONFLICT. A transfer is atomic here, so the caller
+gives the cycles around it in the order that the specification's table
+implies: a fire at edge ``S - 2`` or earlier comes before the write, a fire at
+``S`` or later after it, and a fire at ``S - 1`` comes before it with its
+bank bits passed as ``meets`` to the write, which then leaves those bits set
+(and so does not arm the stamp). A read sees a fire at ``S - 6`` or earlier
+(CONFLICT) or ``S - 7`` or earlier (CONFLICTCYCLE, CONFLICTFIRST), so the
+caller orders such a fire before the read and later ones after it.
 """
 
 MASK32 = 0xFFFFFFFF
@@ -28,6 +61,40 @@ BURST_FIXED = 0
 BURST_INCR = 1
 BURST_WRAP = 2
 
+RELEASE = (1, 1)
+
+# Release 1.1 registers
+REG_CONFLICT = 0x0030
+REG_CONFLICTCYCLE = 0x0034
+REG_CONFLICTFIRST = 0x0038
+REG_CYCLE = 0x003C
+
+
+class FireCycle:
+    """The cycle number of the fire on slot line ``serial`` of a program, which the bench resolves."""
+
+    def __init__(self, serial):
+        self.serial = serial
+
+    def __eq__(self, other):
+        return isinstance(other, FireCycle) and other.serial == self.serial
+
+    def __hash__(self):
+        return hash(("FireCycle", self.serial))
+
+    def __repr__(self):
+        return f"FireCycle({self.serial})"
+
+
+class CycleAtRead:
+    """What a read of CYCLE returns when the caller does not give the read's cycle number."""
+
+    def __repr__(self):
+        return "CYCLE_AT_READ"
+
+
+CYCLE_AT_READ = CycleAtRead()
+
 
 def mix32(seed, index):
     """Stimulus word for a seed and an index; the testbench computes the same."""
@@ -164,8 +231,9 @@ class Load:
 
 
 class MicModel:
-    def __init__(self, streams_per_slot=3):
+    def __init__(self, streams_per_slot=3, release=RELEASE):
         self.streams_per_slot = streams_per_slot
+        self.release = tuple(release)
         self.memory = [(0,) for _ in range(WORDS)]  # by bank * 256 + row
         self.array_reset()
 
@@ -188,10 +256,22 @@ class MicModel:
         self.streams = [[Stream() for _ in range(self.streams_per_slot)] for _ in range(16)]
         self.bankmap = [0] * 5
         self.conflict = 0
+        # Release 1.1: the stamp is cleared and armed, and the counter restarts
+        self.stamp_armed = True
+        self.stamp_cycle = 0
+        self.stamp_first = 0
+
+    @property
+    def has_stamp(self):
+        return self.release >= (1, 1)
+
+    def fabric_reset(self):
+        """A fabric reset alone changes no register; from release 1.1 the counter and the stamp go on."""
 
     # Slots
-    def slot_cycle(self, fires):
-        """fires: {slot: (stream, wdata)}. Returns {slot: Load} for the loads."""
+    def slot_cycle(self, fires, cycle=None):
+        """fires: {slot: (stream, wdata)}; cycle: the number of this fire cycle (see the module's notes).
+        Returns {slot: Load} for the loads."""
         requests = []
         for slot in sorted(fires):
             stream_index, wdata = fires[slot]
@@ -202,11 +282,18 @@ class MicModel:
             word = address >> 2
             requests.append((slot, stream, address, word, bank_of(self.bankmap, word), wdata & MASK32))
         winners = {}
+        collided = 0
         for slot, stream, address, word, bank, wdata in requests:
             if bank in winners:
-                self.conflict |= 1 << bank
+                collided |= 1 << bank
             else:
                 winners[bank] = slot
+        self.conflict |= collided
+        if collided and self.has_stamp and self.stamp_armed:
+            # Release 1.1: the first fire cycle with a conflict since the stamp was armed
+            self.stamp_armed = False
+            self.stamp_cycle = cycle if cycle is None or isinstance(cycle, FireCycle) else cycle & MASK32
+            self.stamp_first = collided
         loads = {}
         stores = []
         for slot, stream, address, word, bank, wdata in requests:
@@ -234,7 +321,15 @@ class MicModel:
         return targets
 
     # Configuration registers
-    def reg_read(self, address):
+    def reg_read(self, address, cycle=None):
+        """cycle: the number of the cycle in which a read of CYCLE is performed, if the caller knows it."""
+        if self.has_stamp:
+            if address == REG_CONFLICTCYCLE:
+                return self.stamp_cycle
+            if address == REG_CONFLICTFIRST:
+                return self.stamp_first
+            if address == REG_CYCLE:
+                return CYCLE_AT_READ if cycle is None else cycle & MASK32
         if address == 0x0000:
             return (ID_VALUE << 8) | self.streams_per_slot
         if 0x0010 <= address < 0x0024:
@@ -248,28 +343,34 @@ class MicModel:
                 return self.streams[slot][stream].read(address & 0x3F)
         return 0
 
-    def reg_write(self, address, data):
+    def reg_write(self, address, data, meets=0):
+        """meets: CONFLICT bits of a fire at edge S - 1 of a write to CONFLICT, which the write leaves set."""
         data &= MASK32
         if 0x0010 <= address < 0x0024:
             self.bankmap[(address - 0x0010) >> 2] = data & 0xFF
         elif address == 0x0030:
-            self.conflict &= ~data & MASK32
+            self.conflict = (self.conflict & ~data & MASK32) | meets
+            if self.has_stamp and self.conflict == 0:
+                # Release 1.1: a write that leaves no bit set arms the stamp and zeroes it
+                self.stamp_armed = True
+                self.stamp_cycle = 0
+                self.stamp_first = 0
         elif 0x1000 <= address < 0x2000:
             slot = (address - 0x1000) >> 8
             stream = (address >> 6) & 3
             if stream < self.streams_per_slot:
                 self.streams[slot][stream].write(address & 0x3F, data)
 
-    def ahb(self, address, write, size=2, data=0, trans=2):
-        """One AHB-Lite transfer: (response, read data)."""
+    def ahb(self, address, write, size=2, data=0, trans=2, meets=0, cycle=None):
+        """One AHB-Lite transfer: (response, read data). meets and cycle as for reg_write and reg_read."""
         if trans in (0, 1):
             return AHB_OKAY, 0
         if size != 2 or address & 3:
             return AHB_ERROR, 0
         if write:
-            self.reg_write(address, data)
+            self.reg_write(address, data, meets)
             return AHB_OKAY, 0
-        return AHB_OKAY, self.reg_read(address)
+        return AHB_OKAY, self.reg_read(address, cycle)
 
     # AXI4
     @staticmethod
diff --git a/model/test_mic_model.py b/model/test_mic_model.py
index 556c6ae..98ccfc9 100644
--- a/model/test_mic_model.py
+++ b/model/test_mic_model.py
@@ -2,8 +2,8 @@ import random
 
 import pytest
 
-from mic_model import (AHB_ERROR, AHB_OKAY, BURST_FIXED, BURST_INCR, BURST_WRAP, OKAY, SLVERR, MicModel, bank_of, extract,
-                       merge, mix32)
+from mic_model import (AHB_ERROR, AHB_OKAY, BURST_FIXED, BURST_INCR, BURST_WRAP, CYCLE_AT_READ, OKAY, SLVERR, FireCycle,
+                       MicModel, bank_of, extract, merge, mix32)
 
 
 def stream_base(slot, stream):
@@ -223,3 +223,124 @@ def test_interrupted_burst_allows_old_or_new():
 def test_stimulus_mix_is_stable():
     assert mix32(1, 0) == mix32(1, 0)
     assert len({mix32(3, index) for index in range(8192)}) == 8192
+
+
+# Conflict time stamp (release 1.1)
+def on_banks(model, pairs):
+    """Slots 2k and 2k+1 load from bank pairs[k] with stream 0, so each pair conflicts when fired."""
+    for number, bank in enumerate(pairs):
+        configure(model, 2 * number, 0, 0b0100, base=4 * bank)
+        configure(model, 2 * number + 1, 0, 0b0100, base=4 * (32 + bank))
+    return {slot: (0, 0) for slot in range(2 * len(pairs))}
+
+
+def test_stamp_registers_after_reset_and_read_only():
+    model = MicModel()
+    assert [model.reg_read(address) for address in (0x34, 0x38)] == [0, 0]
+    assert model.reg_read(0x3C) is CYCLE_AT_READ
+    assert model.reg_read(0x3C, cycle=5) == 5
+    assert model.reg_read(0x3C, cycle=1 << 32) == 0
+    for address in (0x34, 0x38, 0x3C):
+        model.reg_write(address, 0xFFFFFFFF)
+    assert [model.reg_read(address) for address in (0x34, 0x38)] == [0, 0]
+    assert model.stamp_armed
+
+
+def test_release_1_0_reads_zero():
+    model = MicModel(release=(1, 0))
+    model.slot_cycle(on_banks(model, [9, 9]), cycle=100)
+    assert model.reg_read(0x30) == 1 << 9
+    assert [model.reg_read(address) for address in (0x34, 0x38, 0x3C)] == [0, 0, 0]
+
+
+def test_specification_example():
+    # Slots 0 and 1 on bank 9 and slots 2 and 3 on bank 20 in cycle 100, slots 4 and 5 on bank 9 in cycle 101
+    model = MicModel()
+    first = on_banks(model, [9, 20, 9])
+    model.slot_cycle({slot: first[slot] for slot in range(4)}, cycle=100)
+    model.slot_cycle({4: (0, 0), 5: (0, 0)}, cycle=101)
+    assert model.reg_read(0x34) == 100
+    assert model.reg_read(0x38) == 0x00100200
+    assert model.reg_read(0x30) == 0x00100200
+    # A partial clear leaves bit 20 set and changes nothing in the stamp
+    model.reg_write(0x30, 0x00000200)
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (1 << 20, 100, 0x00100200)
+    # The full clear arms the stamp and zeroes it
+    model.reg_write(0x30, 0xFFFFFFFF)
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (0, 0, 0)
+    assert model.stamp_armed
+
+
+def test_several_quadrants_in_one_cycle_and_a_later_conflict():
+    model = MicModel()
+    fires = on_banks(model, [3, 12, 17, 30])
+    model.slot_cycle(fires, cycle=7)
+    model.slot_cycle({0: (0, 0), 1: (0, 0)}, cycle=8)
+    configure(model, 8, 0, 0b0100, base=4 * 5)
+    configure(model, 9, 0, 0b0100, base=4 * (64 + 5))
+    model.slot_cycle({8: (0, 0), 9: (0, 0)}, cycle=9)
+    assert model.reg_read(0x34) == 7
+    assert model.reg_read(0x38) == (1 << 3) | (1 << 12) | (1 << 17) | (1 << 30)
+    assert model.reg_read(0x30) == (1 << 3) | (1 << 12) | (1 << 17) | (1 << 30) | (1 << 5)
+
+
+@pytest.mark.parametrize("offset,armed_before,expect", [
+    # offset of the fire from edge S of a write of 0xFFFFFFFF; stamp before: armed, or holding cycle 50 bank 3
+    (-3, True, (0, 0, 0)), (-2, True, (0, 0, 0)), (-1, True, (1 << 9, 90, 1 << 9)),
+    (0, True, (1 << 9, 90, 1 << 9)), (1, True, (1 << 9, 90, 1 << 9)),
+    (-3, False, (0, 0, 0)), (-2, False, (0, 0, 0)), (-1, False, (1 << 9, 50, 1 << 3)),
+    (0, False, (1 << 9, 90, 1 << 9)), (1, False, (1 << 9, 90, 1 << 9))])
+def test_clear_beside_a_conflict(offset, armed_before, expect):
+    model = MicModel()
+    fires = on_banks(model, [3])
+    if not armed_before:
+        model.slot_cycle(fires, cycle=50)
+    fires = on_banks(model, [9])
+    if offset <= -2:
+        model.slot_cycle(fires, cycle=90)
+        model.reg_write(0x30, 0xFFFFFFFF)
+    elif offset == -1:
+        before = model.conflict
+        model.slot_cycle(fires, cycle=90)
+        model.reg_write(0x30, 0xFFFFFFFF, meets=model.conflict & ~before)
+    else:
+        model.reg_write(0x30, 0xFFFFFFFF)
+        model.slot_cycle(fires, cycle=90)
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == expect
+    assert model.stamp_armed == (expect[2] == 0)
+
+
+def test_bank_still_set_and_disarmed_stamp():
+    model = MicModel()
+    fires = on_banks(model, [9])
+    model.slot_cycle(fires, cycle=10)
+    model.slot_cycle(fires, cycle=11)
+    model.reg_write(0x30, 0)
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (1 << 9, 10, 1 << 9)
+
+
+def test_stamp_modulo_and_fire_references():
+    model = MicModel()
+    fires = on_banks(model, [1])
+    model.slot_cycle(fires, cycle=(1 << 32) - 1)
+    assert model.reg_read(0x34) == 0xFFFFFFFF
+    model.reg_write(0x30, 0xFFFFFFFF)
+    model.slot_cycle(fires, cycle=(1 << 32) + 6)
+    assert model.reg_read(0x34) == 6
+    model.reg_write(0x30, 0xFFFFFFFF)
+    model.slot_cycle(fires, cycle=FireCycle(12))
+    assert model.reg_read(0x34) == FireCycle(12)
+    assert model.ahb(0x34, 0) == (AHB_OKAY, FireCycle(12))
+
+
+def test_resets_and_the_stamp():
+    model = MicModel()
+    fires = on_banks(model, [2])
+    model.slot_cycle(fires, cycle=40)
+    model.fabric_reset()
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (1 << 2, 40, 1 << 2)
+    model.array_reset()
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (0, 0, 0)
+    # All streams load address 0 after the reset, so two slots conflict on bank 0 in the first cycle taken
+    model.slot_cycle({0: (0, 0), 5: (0, 0)}, cycle=0)
+    assert (model.reg_read(0x30), model.reg_read(0x34), model.reg_read(0x38)) == (1, 0, 1)
