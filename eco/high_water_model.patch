--- a/model/rcc_ref.py
+++ b/model/rcc_ref.py
@@ -27,6 +27,8 @@
     "BANK_ERRORS",
 ]
 COUNTER_ADDRESS = {name: 0x10 + 4 * index for index, name in enumerate(COUNTER_NAMES)}
+REG_HIGH_WATER = 0x34
+REG_LAST = REG_HIGH_WATER
 BLOCK_ID = 0x52434301
 CTRL_RESET = 0x00000003
 
@@ -136,6 +138,10 @@
     Fills are answered at the next drain, which is how the cases are built: a
     fill latency longer than any burst, so every fragment of a burst that misses
     joins the replays of one fill.
+
+    HIGH_WATER is taken at each request, which gives the block's value only
+    while the transfers of a case do not overlap in time, so the cases read it
+    where nothing is outstanding.
     """
 
     def __init__(self):
@@ -153,6 +159,7 @@
         self.lines = {}
         self.pending = {}
         self.counters = {name: 0 for name in COUNTER_NAMES}
+        self.high_water = 0
         self.completions = []
         self.memory = {}
         self.dropped = set()
@@ -198,6 +205,7 @@
             self.count("REQ_ERRORS")
             return
         self.slots[slot] = tid
+        self.high_water = max(self.high_water, len(self.slots))
         self.install(tid, Line(length, count, queue, flags))
 
     def fragment(self, word):
@@ -282,6 +290,8 @@
             return self.scratch, OKAY
         if address == REG_STATUS:
             return len(self.slots) & 0x7FF, OKAY
+        if address == REG_HIGH_WATER:
+            return self.high_water & 0x7FF, OKAY
         for name, counter_address in COUNTER_ADDRESS.items():
             if counter_address == address:
                 return self.counters[name], OKAY
@@ -298,12 +308,14 @@
             if value & 0x100:
                 for name in COUNTER_NAMES:
                     self.counters[name] = 0
+                # the first value taken after a clear is the occupancy, which holds still in the cases
+                self.high_water = len(self.slots)
             self.ctrl = value & 0x3
             return OKAY
         if address == REG_SCRATCH:
             self.scratch = (self.scratch & ~mask) | (data & mask)
             return OKAY
-        if address <= COUNTER_ADDRESS["BANK_ERRORS"]:
+        if address <= REG_LAST:
             return OKAY
         return SLVERR
 
@@ -556,7 +568,7 @@
 def registers_case():
     """Every register, byte strobes, unmapped addresses, read-only writes and the counter clear."""
     case = Case("registers", 3)
-    for address in range(0, 0x34, 4):
+    for address in range(0, REG_LAST + 4, 4):
         case.read(address)
     for strobe in range(16):
         case.write(REG_SCRATCH, case.random.getrandbits(32), strobe)
@@ -564,12 +576,15 @@
     case.write(REG_SCRATCH | 3, 0xCAFEF00D)
     case.read(REG_SCRATCH | 1)
     case.read(REG_ID | 2)
-    for address in range(0, 0x34, 4):
+    for address in range(0, REG_LAST + 4, 4):
         if address not in (REG_CTRL, REG_SCRATCH):
             case.write(address, 0xFFFFFFFF)
-    for address in range(0, 0x34, 4):
+    for address in range(0, REG_LAST + 4, 4):
         case.read(address)
-    for address in range(0x34, 0x100, 4):
+    for strobe in range(16):
+        case.write(REG_HIGH_WATER, case.random.getrandbits(32), strobe)
+    case.read(REG_HIGH_WATER)
+    for address in range(REG_LAST + 4, 0x100, 4):
         case.write(address, 0x5555AAAA)
         case.read(address)
     case.read(REG_SCRATCH)
@@ -587,9 +602,11 @@
     case.write(REG_CTRL, 0x100, 0x2)
     case.read(REG_CTRL)
     case.read_counters()
+    case.read(REG_HIGH_WATER)
     case.write(REG_CTRL, 0x103)
     case.read(REG_CTRL)
     case.read_counters()
+    case.read(REG_HIGH_WATER)
     case.write(REG_CTRL, 0x1, 0x1)
     case.read(REG_CTRL)
     case.write(REG_CTRL, 0x3, 0x1)
--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -12,6 +12,7 @@
 08000028000000000000000000000000ffffffff00000000
 0800002c000000000000000000000000ffffffff00000000
 08000030000000000000000000000000ffffffff00000000
+08000034000000000000000000000000ffffffff00000000
 070000083ceb3ffd00000000000000000000000000000000
 08000008000000000000000000000000ffffffff00000000
 0700010897b7509200000000000000000000000000000000
@@ -58,6 +59,7 @@
 07000f28ffffffff00000000000000000000000000000000
 07000f2cffffffff00000000000000000000000000000000
 07000f30ffffffff00000000000000000000000000000000
+07000f34ffffffff00000000000000000000000000000000
 08000000524343010000000000000000ffffffff00000000
 08000004000000030000000000000000ffffffff00000000
 08000008cafef00d0000000000000000ffffffff00000000
@@ -71,8 +73,24 @@
 08000028000000000000000000000000ffffffff00000000
 0800002c000000000000000000000000ffffffff00000000
 08000030000000000000000000000000ffffffff00000000
-07000f345555aaaa00000000000000000000000000000002
-08000034000000000000000000000000ffffffff00000002
+08000034000000000000000000000000ffffffff00000000
+070000344265064400000000000000000000000000000000
+070001348d0038ec00000000000000000000000000000000
+070002343bfd1d3300000000000000000000000000000000
+070003343116242700000000000000000000000000000000
+07000434fee2947600000000000000000000000000000000
+07000534b797038600000000000000000000000000000000
+070006347863307400000000000000000000000000000000
+070007348a7d43b500000000000000000000000000000000
+07000834d622567500000000000000000000000000000000
+070009348cb4a0d700000000000000000000000000000000
+07000a3479f248b000000000000000000000000000000000
+07000b3465aa9c8200000000000000000000000000000000
+07000c34a399f82a00000000000000000000000000000000
+07000d34dc6bf1e100000000000000000000000000000000
+07000e34268ecc4500000000000000000000000000000000
+07000f343b5f3d8600000000000000000000000000000000
+08000034000000000000000000000000ffffffff00000000
 07000f385555aaaa00000000000000000000000000000002
 08000038000000000000000000000000ffffffff00000002
 07000f3c5555aaaa00000000000000000000000000000002
@@ -175,33 +193,33 @@
 080000fc000000000000000000000000ffffffff00000002
 08000008cafef00d0000000000000000ffffffff00000000
 08000004000000030000000000000000ffffffff00000000
-010000000000000000000000f0620004000003e8520009df
-020000000000000000000000000000000000022a520009df
-0200000000000000000000000000000000000009520009df
-0200000000000000000000000000000000000126520009df
-020000000000000000000000000000000000008f520009df
-010000000000000000000000764d0004000003e8d3000f2d
-020000000000000000000000000000000000009cd3000f2d
-02000000000000000000000000000000000001efd3000f2d
-02000000000000000000000000000000000000eed3000f2d
-020000000000000000000000000000000000006fd3000f2d
-01000000000000000000000051200004000003e8c900101f
-020000000000000000000000000000000000025ec900101f
-02000000000000000000000000000000000000abc900101f
-02000000000000000000000000000000000000ccc900101f
-0200000000000000000000000000000000000013c900101f
-010000000000000000000000890f0004000003e869001668
-02000000000000000000000000000000000001e569001668
-020000000000000000000000000000000000007d69001668
-020000000000000000000000000000000000007f69001668
-020000000000000000000000000000000000010769001668
-020000000000000000000000000000000000000112001b19
-010000000000000000000000cada00000000000000000000
+01000000000000000000000020070004000003e859000b1e
+02000000000000000000000000000000000000a459000b1e
+020000000000000000000000000000000000026559000b1e
+02000000000000000000000000000000000000cc59000b1e
+020000000000000000000000000000000000001359000b1e
+010000000000000000000000890f0004000003e873000e68
+02000000000000000000000000000000000001e573000e68
+020000000000000000000000000000000000007d73000e68
+020000000000000000000000000000000000007f73000e68
+020000000000000000000000000000000000010773000e68
+010000000000000000000000e3ca0004000003e8bf00136a
+020000000000000000000000000000000000008abf00136a
+0200000000000000000000000000000000000335bf00136a
+020000000000000000000000000000000000001dbf00136a
+020000000000000000000000000000000000000cbf00136a
+01000000000000000000000045120004000003e8680014c7
+02000000000000000000000000000000000000df680014c7
+020000000000000000000000000000000000002a680014c7
+02000000000000000000000000000000000000f2680014c7
+02000000000000000000000000000000000001ed680014c7
+020000000000000000000000000000000000000176001b7d
+010000000000000000000000d79a00000000000000000000
 040000000000000000000000000000000000000000000000
-05000000000000000000000000000000f0620000520009df
-05000000000000000000000000000000764d0000d3000f2d
-0500000000000000000000000000000051200000c900101f
-05000000000000000000000000000000890f000069001668
+050000000000000000000000000000002007000059000b1e
+05000000000000000000000000000000890f000073000e68
+05000000000000000000000000000000e3ca0000bf00136a
+0500000000000000000000000000000045120000680014c7
 060000000000000000000000000000000000000000000000
 0800000c000000000000000000000000ffffffff00000000
 08000010000000050000000000000000ffffffff00000000
@@ -225,6 +243,7 @@
 08000028000000000000000000000000ffffffff00000000
 0800002c000000000000000000000000ffffffff00000000
 08000030000000000000000000000000ffffffff00000000
+08000034000000000000000000000000ffffffff00000000
 07000f040000010300000000000000000000000000000000
 08000004000000030000000000000000ffffffff00000000
 0800000c000000000000000000000000ffffffff00000000
@@ -237,6 +256,7 @@
 08000028000000000000000000000000ffffffff00000000
 0800002c000000000000000000000000ffffffff00000000
 08000030000000000000000000000000ffffffff00000000
+08000034000000000000000000000000ffffffff00000000
 070001040000000100000000000000000000000000000000
 08000004000000010000000000000000ffffffff00000000
 070001040000000300000000000000000000000000000000
