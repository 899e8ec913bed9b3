--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -78,7 +78,7 @@
 b     write ``B`` to ``A`` and read ``A`` back in the next cycle, expecting ``C``
 e     write ``B`` to ``A`` with ``hsize`` ``C``, expecting the ERROR response
 f     read ``A`` with ``hsize`` ``B``, expecting the ERROR response
-s     wait until the store has accepted ``A`` writes since the last core reset
+s     wait until the store has accepted ``A`` writes since the last core reset of reset.txt
 t     hold ``vs_wr_ready`` low for ``A`` cycles
 u     hold ``vs_rd_ready`` low for ``A`` cycles
 h     assert ``ahb_hresetn`` for four ``hclk`` cycles, the next transfer starting with the
@@ -111,7 +111,26 @@
       write ``A``
 o     ECO 2: clear IRQ_STATUS bit 2, then a tilt read with ``TILT_CTRL`` = ``B`` and ``A``
       ``hclk`` cycles in which the bit stays clear; IRQ_ENABLE 4
+z     wait until the store has accepted ``A`` writes, as ``s``, but fail after ``B`` ``clk``
+      cycles and name the addresses among the first ``A`` lines of order.txt not yet written;
+      nothing waits for writes after such a failure
+m     ``rst_n`` low over ``A`` rising edges of ``clk`` with every write accepted, so that the
+      next fan starts the first sweep after a core reset; the tilt tables and a commit must be
+      written again
+K     commit with ``CTRL`` = ``A`` and ``rst_n`` falling after the ``clk`` domain has taken it:
+      a probe commit first gives the ``hclk`` edge at which ``COMMIT_BUSY`` falls, and in the
+      same commit made again ``rst_n`` falls 0.5 ns after the point ``B`` quarter cycles (1 to 8)
+      before that edge and is held over ``C`` ``hclk`` cycles, or for 1 ns when ``C`` is 0.
+      ``COMMIT_BUSY`` reads 1 until the release and falls two or more cycles after it, with
+      ``COMMIT_DONE`` set at its fall; IRQ_ENABLE 4 and every write accepted
+T     the same for a tilt write with ``TILT_CTRL`` = ``A`` of the ``TILT_DATA`` written before,
+      watched on ``TILT_BUSY``, which sets nothing
 ====  ======================================================================================
 
+``K``, ``T`` and ``m`` reset the ``clk`` domain between sweeps. The settings, the tilt tables
+and the counters read over AHB-Lite start again, while the store's count of writes, on which
+``s`` and ``z`` wait, runs on. The model refuses a read of ``FAN_COUNT``, ``SWEEP_COUNT`` or
+``WORD_COUNT`` after them.
+
 ECO 2: every IRQ_STATUS read compares ``ahb_irq`` in its data phase with the OR of the bits
 set in the read data and in IRQ_ENABLE as last written.
--- /dev/null
+++ b/tests/cases/one_column_gap/expected.txt
@@ -0,0 +1,6 @@
+001003 8b837b736b635bd0
+001004 8c78634f3a2b239b
+001005 ab9c8e7b66523da9
+001006 9f968c83796f66da
+001007 a5917c6853443a31
+001008 b5ada5947f6b5642
--- /dev/null
+++ b/tests/cases/one_column_gap/fans.txt
@@ -0,0 +1,4 @@
+ffa1 0
+0051 0
+07d0 0
+076c 1
--- /dev/null
+++ b/tests/cases/one_column_gap/order.txt
@@ -0,0 +1,6 @@
+001003 0000
+001004 0000
+001005 0000
+001006 0001
+001007 0001
+001008 0001
--- /dev/null
+++ b/tests/cases/one_column_gap/pattern.txt
@@ -0,0 +1 @@
+3d 15 0b 07
--- /dev/null
+++ b/tests/cases/one_column_gap/regs.txt
@@ -0,0 +1,21 @@
+0010 00000018
+0014 00000003
+0018 00000001
+001c 00001000
+0020 000003e8
+0024 00000064
+0028 00000040
+002c 00000884
+0030 0000c81c
+0034 0001ffff
+0038 00000080
+003c 000000ff
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000202
+0044 a5c30000
+0040 00000300
+0000 00000003
--- /dev/null
+++ b/tests/cases/one_column_gap/steps.txt
@@ -0,0 +1,3 @@
+0002 z 00000003 00001770 00000000
+0003 z 00000006 00001770 00000000
+0004 z 00000006 00001770 00000000
--- /dev/null
+++ b/tests/cases/one_column_gap/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/one_column_gap/summary.txt
@@ -0,0 +1,12 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=24, ny=3, nz=1, vol_base=4096, b0=1000, db=100, yc=64, zoff=2180, sc=51228, ro=131071, blend_w=128)
+  sectors [(0, 23), None, None, None]
+  segments per column 3, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+    tile 0 word 1 v0 0 n 8 b0 1800 
+    tile 0 word 2 v0 0 n 8 b0 2600 
+gap sweep 0 fans 0,1 angles -95,81 members 1 columns 1 segments 3 words 3 voxels 24
+  ri 191 to 191, 1 columns with ri mod 8 = 7
+gap sweep 0 fans 1,2 angles 81,2000 members 1 columns 1 segments 3 words 3 voxels 24
+  ri 190 to 190, 0 columns with ri mod 8 = 7
+writes 6
--- /dev/null
+++ b/tests/cases/one_column_gap/writes.txt
@@ -0,0 +1 @@
+6
--- /dev/null
+++ b/tests/cases/one_column_gap/written.txt
@@ -0,0 +1,6 @@
+001003 ff 8b837b736b635bd0
+001004 ff 8c78634f3a2b239b
+001005 ff ab9c8e7b66523da9
+001006 ff 9f968c83796f66da
+001007 ff a5917c6853443a31
+001008 ff b5ada5947f6b5642
--- /dev/null
+++ b/tests/cases/column_outside_volume/expected.txt
@@ -0,0 +1,13 @@
+50000e 6f69635d57514b45
+50000f 6363636363636366
+500010 474b4f52565a5e63
+500011 414850585f676e75
+500012 c3c5c6c8c9cbcccc
+500013 cdcbc8c6c4c1bfbc
+500014 e2dcd6d0cac4beb8
+500015 d2ccc6c0bab4aea8
+500016 adadacacacababaa
+500017 767d858c949ba3a7
+500018 95989ca0a3a7abac
+500019 c2c2c2c2c2c1c1c0
+50001a 48596a7b8c9dadb9
--- /dev/null
+++ b/tests/cases/column_outside_volume/fans.txt
@@ -0,0 +1,5 @@
+ffa1 0
+0051 0
+07d0 1
+0000 1
+f830 1
--- /dev/null
+++ b/tests/cases/column_outside_volume/order.txt
@@ -0,0 +1,13 @@
+500015 0001
+500016 0001
+500017 0001
+500018 0001
+500019 0001
+50001a 0001
+50000e 0002
+50000f 0002
+500010 0002
+500011 0002
+500012 0002
+500013 0002
+500014 0002
--- /dev/null
+++ b/tests/cases/column_outside_volume/pattern.txt
@@ -0,0 +1 @@
+43 1b 09 05
--- /dev/null
+++ b/tests/cases/column_outside_volume/regs.txt
@@ -0,0 +1,22 @@
+0010 00000008
+0014 00000003
+0018 00000001
+001c 00300000
+0020 00020000
+0024 0000005e
+0028 00000040
+002c 00000884
+0030 0000afc8
+0034 0001ffff
+0038 00000100
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000300
+0044 a5c30000
+0040 00000301
+0044 a5c30000
+0040 00000302
+0000 00000003
--- /dev/null
+++ b/tests/cases/column_outside_volume/steps.txt
@@ -0,0 +1,8 @@
+0002 d 000000c8 00000000 00000000
+0002 w 0000001c 00500000 00000000
+0002 w 00000020 000003e8 00000000
+0002 w 00000024 00000064 00000000
+0002 w 00000014 00000028 00000000
+0002 w 00000028 00000500 00000000
+0002 w 00000000 00000007 00000000
+0005 z 0000000d 00001770 00000000
--- /dev/null
+++ b/tests/cases/column_outside_volume/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/column_outside_volume/summary.txt
@@ -0,0 +1,15 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=8, ny=3, nz=1, vol_base=3145728, b0=-131072, db=94, yc=64, zoff=2180, sc=45000, ro=131071, blend_w=256)
+  sectors [None, None, None, None]
+  segments per column 0, split words 0
+sweep 1: Settings(enable=True, fresh=True, nx=8, ny=40, nz=1, vol_base=5242880, b0=1000, db=100, yc=1280, zoff=2180, sc=45000, ro=131071, blend_w=256)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+gap sweep 0 fans 0,1 angles -95,81 members 1 columns 1 segments 0 words 0 voxels 0
+  ri 105 to 105, 0 columns with ri mod 8 = 7
+gap sweep 1 fans 2,3 angles 2000,0 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 104 to 114, 1 columns with ri mod 8 = 7
+gap sweep 1 fans 3,4 angles 0,-2000 members 7 columns 7 segments 7 words 7 voxels 56
+  ri 104 to 114, 1 columns with ri mod 8 = 7
+writes 13
--- /dev/null
+++ b/tests/cases/column_outside_volume/writes.txt
@@ -0,0 +1 @@
+13
--- /dev/null
+++ b/tests/cases/column_outside_volume/written.txt
@@ -0,0 +1,13 @@
+500015 ff d2ccc6c0bab4aea8
+500016 ff adadacacacababaa
+500017 ff 767d858c949ba3a7
+500018 ff 95989ca0a3a7abac
+500019 ff c2c2c2c2c2c1c1c0
+50001a ff 48596a7b8c9dadb9
+50000e ff 6f69635d57514b45
+50000f ff 6363636363636366
+500010 ff 474b4f52565a5e63
+500011 ff 414850585f676e75
+500012 ff c3c5c6c8c9cbcccc
+500013 ff cdcbc8c6c4c1bfbc
+500014 ff e2dcd6d0cac4beb8
--- /dev/null
+++ b/tests/cases/last_column_late/expected.txt
@@ -0,0 +1,2 @@
+00214a 81705f4d3cab9a88
+00231f 887563503eab9987
--- /dev/null
+++ b/tests/cases/last_column_late/fans.txt
@@ -0,0 +1,3 @@
+0058 0
+005a 0
+0055 1
--- /dev/null
+++ b/tests/cases/last_column_late/order.txt
@@ -0,0 +1,2 @@
+00214a 0000
+00231f 0000
--- /dev/null
+++ b/tests/cases/last_column_late/pattern.txt
@@ -0,0 +1 @@
+29 0f 11 03
--- /dev/null
+++ b/tests/cases/last_column_late/regs.txt
@@ -0,0 +1,18 @@
+0010 00000008
+0014 00000004
+0018 000000c8
+001c 00002000
+0020 000003e8
+0024 00000064
+0028 00000051
+002c 00000100
+0030 00000b33
+0034 0003f8e8
+0038 00000080
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000300
+0000 00000003
--- /dev/null
+++ b/tests/cases/last_column_late/steps.txt
@@ -0,0 +1,2 @@
+0002 z 00000002 00001770 00000000
+0003 z 00000002 00001770 00000000
--- /dev/null
+++ b/tests/cases/last_column_late/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/last_column_late/summary.txt
@@ -0,0 +1,8 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=8, ny=4, nz=200, vol_base=8192, b0=1000, db=100, yc=81, zoff=256, sc=2867, ro=-1816, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+gap sweep 0 fans 0,1 angles 88,90 members 2 columns 2 segments 2 words 2 voxels 16
+  ri 106 to 241, 0 columns with ri mod 8 = 7
+writes 2
--- /dev/null
+++ b/tests/cases/last_column_late/writes.txt
@@ -0,0 +1 @@
+2
--- /dev/null
+++ b/tests/cases/last_column_late/written.txt
@@ -0,0 +1,2 @@
+00214a ff 81705f4d3cab9a88
+00231f ff 887563503eab9987
--- /dev/null
+++ b/tests/cases/front_skipped/expected.txt
@@ -0,0 +1,25 @@
+001008 cdbcab9b8a7a6958
+001009 b2a08d7b68564432
+00100a b6aca2988e847a6e
+00100b cfc2b5a89b8e8173
+00100c 5ac8b6a3917f6d5b
+00100d 40ae9c8977655342
+00100e 33a697897b6d5f50
+00100f 51867b6f64584d44
+001010 5494949493939390
+001011 756ea7a099928c85
+001012 4c3eafa192837566
+001013 4636a79787776858
+001014 4b3aa8968472614f
+001015 766b6094897d7368
+001016 7a6f64988d81766b
+001017 b3a89dd1c6baafa4
+001018 5e6267aaaeb2b7b7
+001019 564f473f776f6762
+00101a 57493b2d9e908275
+00101b 6a584634a28f7d6d
+00101c 83715f4dbba89684
+00101d 84786b5dd0c3b6a8
+00101e 776d63594fc5bbaf
+00101f 7e6b594634a18f7f
+001020 a797867564d4c3b2
--- /dev/null
+++ b/tests/cases/front_skipped/fans.txt
@@ -0,0 +1,13 @@
+f830 0
+0000 0
+07d0 0
+0fa0 1
+1194 1
+03e8 1
+05dc 1
+04b0 1
+0000 1
+f060 0
+ee6c 0
+fc18 0
+0000 1
--- /dev/null
+++ b/tests/cases/front_skipped/order.txt
@@ -0,0 +1,33 @@
+00100f 0000
+001010 0000
+001011 0000
+001012 0000
+001013 0000
+001014 0000
+001015 0001
+001016 0001
+001017 0001
+001018 0001
+001019 0001
+001017 0003
+001018 0003
+001019 0003
+00101a 0003
+00101b 0003
+00101c 0003
+00101d 0003
+00101e 0003
+00101f 0003
+001020 0003
+001015 0006
+001016 0006
+001008 0008
+001009 0008
+00100a 0008
+00100b 0008
+00100c 0008
+00100d 0008
+00100e 0008
+00100f 0008
+001010 0008
+001011 0008
--- /dev/null
+++ b/tests/cases/front_skipped/pattern.txt
@@ -0,0 +1 @@
+57 13 0d 06
--- /dev/null
+++ b/tests/cases/front_skipped/regs.txt
@@ -0,0 +1,30 @@
+0010 00000008
+0014 00000028
+0018 00000001
+001c 00001000
+0020 000003e8
+0024 00000064
+0028 00000500
+002c 00000780
+0030 0000bd39
+0034 0001ffff
+0038 00000080
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000202
+0044 a5c30000
+0040 00000300
+0044 a5c30000
+0040 00000301
+0044 a5c30000
+0040 00000302
+0044 a5c30000
+0040 00000303
+0044 a5c30000
+0040 00000304
+0044 a5c30000
+0040 00000305
+0000 00000003
--- /dev/null
+++ b/tests/cases/front_skipped/steps.txt
@@ -0,0 +1,5 @@
+0003 z 0000000b 00001770 00000000
+0006 z 00000015 00001770 00000000
+0009 z 00000017 00001770 00000000
+000c z 00000021 00001770 00000000
+000d z 00000021 00001770 00000000
--- /dev/null
+++ b/tests/cases/front_skipped/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/front_skipped/summary.txt
@@ -0,0 +1,28 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 1: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 2: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+gap sweep 0 fans 0,1 angles -2000,0 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 73 to 81, 0 columns with ri mod 8 = 7
+gap sweep 0 fans 1,2 angles 0,2000 members 5 columns 5 segments 5 words 5 voxels 40
+  ri 72 to 81, 0 columns with ri mod 8 = 7
+gap sweep 1 fans 3,4 angles 4000,4500 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 1 fans 4,5 angles 4500,1000 members 10 columns 10 segments 10 words 10 voxels 80
+  ri 76 to 119, 2 columns with ri mod 8 = 7
+gap sweep 1 fans 5,6 angles 1000,1500 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 1 fans 6,7 angles 1500,1200 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 1 fans 7,8 angles 1200,0 members 2 columns 2 segments 2 words 2 voxels 16
+  ri 72 to 73, 0 columns with ri mod 8 = 7
+gap sweep 2 fans 9,10 angles -4000,-4500 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 2 fans 10,11 angles -4500,-1000 members 10 columns 10 segments 10 words 10 voxels 80
+  ri 76 to 117, 0 columns with ri mod 8 = 7
+writes 33
--- /dev/null
+++ b/tests/cases/front_skipped/writes.txt
@@ -0,0 +1 @@
+33
--- /dev/null
+++ b/tests/cases/front_skipped/written.txt
@@ -0,0 +1,33 @@
+00100f ff 4cbba9978573614f
+001010 ff 41b09e8c7a685645
+001011 ff 3e2c9a8876645342
+001012 ff 4c3eafa192837566
+001013 ff 4636a79787776858
+001014 ff 4b3aa8968472614f
+001015 ff 52402e9c8a786756
+001016 ff 645341af9d8b7967
+001017 ff 82715fcdbba99785
+001018 ff 5f564dc3bab1a89c
+001019 ff 63594d42b8ada196
+001017 ff b3a89dd1c6baafa4
+001018 ff 5e6267aaaeb2b7b7
+001019 ff 564f473f776f6762
+00101a ff 57493b2d9e908275
+00101b ff 6a584634a28f7d6d
+00101c ff 83715f4dbba89684
+00101d ff 84786b5dd0c3b6a8
+00101e ff 776d63594fc5bbaf
+00101f ff 7e6b594634a18f7f
+001020 ff a797867564d4c3b2
+001015 ff 766b6094897d7368
+001016 ff 7a6f64988d81766b
+001008 ff cdbcab9b8a7a6958
+001009 ff b2a08d7b68564432
+00100a ff b6aca2988e847a6e
+00100b ff cfc2b5a89b8e8173
+00100c ff 5ac8b6a3917f6d5b
+00100d ff 40ae9c8977655342
+00100e ff 33a697897b6d5f50
+00100f ff 51867b6f64584d44
+001010 ff 5494949493939390
+001011 ff 756ea7a099928c85
--- /dev/null
+++ b/tests/cases/front_first_sweep/expected.txt
@@ -0,0 +1,18 @@
+00100f 56cbc1b6aba09589
+001010 59cabbac9d8e7f70
+001011 6152c4b5a7998a7c
+001012 6f5fcebdad9c8c7b
+001013 6454c3b2a2918170
+001014 7464d3c2b2a19180
+001015 6d5f52c4b6a99b8d
+001016 4e3f30a293847668
+001017 5c53497f766d645b
+001018 776e659c938a8178
+001019 9b91887eb5aca298
+00101a 685f564d847b726b
+00101b 645b52487f756d64
+00101c 81776e649b91877e
+00101d 9b91887eb4aaa197
+00101e 82786f655b92887e
+00101f a69e978f88c1b9b1
+001020 837b736b639c948b
--- /dev/null
+++ b/tests/cases/front_first_sweep/fans.txt
@@ -0,0 +1,10 @@
+0fa0 1
+1194 1
+03e8 1
+f830 0
+0000 0
+03e8 0
+0fa0 1
+1194 1
+03e8 1
+0000 0
--- /dev/null
+++ b/tests/cases/front_first_sweep/order.txt
@@ -0,0 +1,28 @@
+001017 0001
+001018 0001
+001019 0001
+00101a 0001
+00101b 0001
+00101c 0001
+00101d 0001
+00101e 0001
+00101f 0001
+001020 0001
+00100f 0002
+001010 0002
+001011 0002
+001012 0002
+001013 0002
+001014 0002
+001015 0003
+001016 0003
+001017 0005
+001018 0005
+001019 0005
+00101a 0005
+00101b 0005
+00101c 0005
+00101d 0005
+00101e 0005
+00101f 0005
+001020 0005
--- /dev/null
+++ b/tests/cases/front_first_sweep/pattern.txt
@@ -0,0 +1 @@
+61 0d 15 02
--- /dev/null
+++ b/tests/cases/front_first_sweep/regs.txt
@@ -0,0 +1,24 @@
+0010 00000008
+0014 00000028
+0018 00000001
+001c 00001000
+0020 000003e8
+0024 00000064
+0028 00000500
+002c 00000780
+0030 0000bd39
+0034 0001ffff
+0038 00000080
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000202
+0044 a5c30000
+0040 00000300
+0044 a5c30000
+0040 00000301
+0044 a5c30000
+0040 00000302
+0000 00000003
--- /dev/null
+++ b/tests/cases/front_first_sweep/steps.txt
@@ -0,0 +1,18 @@
+0003 z 0000000a 00001770 00000000
+0006 z 00000012 00001770 00000000
+0006 m 00000003 00000000 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000200 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000201 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000202 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000300 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000301 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000302 00000000
+0006 w 00000000 00000003 00000000
+0009 z 0000001c 00001770 00000000
+000a z 0000001c 00001770 00000000
--- /dev/null
+++ b/tests/cases/front_first_sweep/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/front_first_sweep/summary.txt
@@ -0,0 +1,24 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 1: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 2: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+gap sweep 0 fans 0,1 angles 4000,4500 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 0 fans 1,2 angles 4500,1000 members 10 columns 10 segments 10 words 10 voxels 80
+  ri 76 to 119, 2 columns with ri mod 8 = 7
+gap sweep 1 fans 3,4 angles -2000,0 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 73 to 81, 0 columns with ri mod 8 = 7
+gap sweep 1 fans 4,5 angles 0,1000 members 2 columns 2 segments 2 words 2 voxels 16
+  ri 72 to 73, 0 columns with ri mod 8 = 7
+gap sweep 2 fans 6,7 angles 4000,4500 members 0 columns 0 segments 0 words 0 voxels 0
+gap sweep 2 fans 7,8 angles 4500,1000 members 10 columns 10 segments 10 words 10 voxels 80
+  ri 76 to 119, 2 columns with ri mod 8 = 7
+writes 28
--- /dev/null
+++ b/tests/cases/front_first_sweep/writes.txt
@@ -0,0 +1 @@
+28
--- /dev/null
+++ b/tests/cases/front_first_sweep/written.txt
@@ -0,0 +1,28 @@
+001017 ff 4131208f7f6e5e4e
+001018 ff 5b4b3bab9b8c7c6c
+001019 ff 6f5e4e3dac9c8b7a
+00101a ff 89786857c6b6a594
+00101b ff 705f4f3ead9c8c7b
+00101c ff 65544332a2918070
+00101d ff 9b8a7a69d8c7b7a6
+00101e ff 6a59493827968575
+00101f ff 8f80726456c8b9ab
+001020 ff 7867564534a49382
+00100f ff 56cbc1b6aba09589
+001010 ff 59cabbac9d8e7f70
+001011 ff 6152c4b5a7998a7c
+001012 ff 6f5fcebdad9c8c7b
+001013 ff 6454c3b2a2918170
+001014 ff 7464d3c2b2a19180
+001015 ff 6d5f52c4b6a99b8d
+001016 ff 4e3f30a293847668
+001017 ff 5c53497f766d645b
+001018 ff 776e659c938a8178
+001019 ff 9b91887eb5aca298
+00101a ff 685f564d847b726b
+00101b ff 645b52487f756d64
+00101c ff 81776e649b91877e
+00101d ff 9b91887eb4aaa197
+00101e ff 82786f655b92887e
+00101f ff a69e978f88c1b9b1
+001020 ff 837b736b639c948b
--- /dev/null
+++ b/tests/cases/commit_core_reset/expected.txt
@@ -0,0 +1,33 @@
+00100f 6cdac8b5a3917f6c
+001010 56c6b6a695857564
+001011 705cc8b4a08c7965
+001012 7460ccb8a4907d69
+001013 7461cdb9a5917d6a
+001014 7e6ad6c2ae9a8773
+001015 756351c0ae9c8b78
+001016 716253c3b3a49584
+001017 76695bcec0b3a697
+001018 5c554dc6beb7b0a5
+001019 655a4f44b9ada296
+01400f ad9985715dc9b6a2
+014010 9c8874604cb8a591
+014011 937f6b5743af9c89
+014012 8e7b67533f2b9785
+014013 85715d4935218e7c
+014014 85725e4a36228e7d
+014015 897866554331a090
+014016 938475655646b7a8
+014017 8d7a66523e2a1685
+014018 937f6b57432f1c8b
+014019 a18d7965513d2a98
+01700f aca39a91887e766a
+017010 aaa39b948c857e73
+017011 46bbafa4988d8274
+017012 4cc1b5a99d918678
+017013 3db4aba1978d8478
+017014 38b1aaa29b938c82
+017015 3e37afa8a0999287
+017016 4a43bbb4aca59e93
+017017 4538aa9c8e807265
+017018 4c3dad9d8c7c6d5e
+017019 5643af9b87735f4e
--- /dev/null
+++ b/tests/cases/commit_core_reset/fans.txt
@@ -0,0 +1,9 @@
+f830 0
+0000 0
+07d0 0
+07d0 1
+0000 1
+f830 1
+f830 0
+0000 0
+07d0 0
--- /dev/null
+++ b/tests/cases/commit_core_reset/order.txt
@@ -0,0 +1,33 @@
+00100f 0000
+001010 0000
+001011 0000
+001012 0000
+001013 0000
+001014 0000
+001015 0001
+001016 0001
+001017 0001
+001018 0001
+001019 0001
+014015 0002
+014016 0002
+014017 0002
+014018 0002
+014019 0002
+01400f 0003
+014010 0003
+014011 0003
+014012 0003
+014013 0003
+014014 0003
+01700f 0004
+017010 0004
+017011 0004
+017012 0004
+017013 0004
+017014 0004
+017015 0005
+017016 0005
+017017 0005
+017018 0005
+017019 0005
--- /dev/null
+++ b/tests/cases/commit_core_reset/pattern.txt
@@ -0,0 +1 @@
+35 23 07 0b
--- /dev/null
+++ b/tests/cases/commit_core_reset/regs.txt
@@ -0,0 +1,25 @@
+0010 00000008
+0014 00000028
+0018 00000001
+001c 00001000
+0020 000003e8
+0024 00000064
+0028 00000500
+002c 00000780
+0030 0000bd39
+0034 0001ffff
+0038 00000080
+0044 a5c30000
+0040 00000200
+0044 a5c30000
+0040 00000201
+0044 a5c30000
+0040 00000202
+0044 a5c30000
+0040 00000300
+0044 a5c30000
+0040 00000301
+0044 a5c30000
+0040 00000302
+0000 00000003
+000c 00000004
--- /dev/null
+++ b/tests/cases/commit_core_reset/steps.txt
@@ -0,0 +1,50 @@
+0003 z 0000000b 00001770 00000000
+0003 w 00000044 5a3c0123 00000000
+0003 T 00000205 00000006 00000027
+0003 w 00000040 00000005 00000000
+0003 r 00000044 5a3c0123 ffffffff
+0003 w 00000044 3c5afedc 00000000
+0003 T 00000307 00000002 00000027
+0003 w 00000040 00000107 00000000
+0003 r 00000044 3c5afedc ffffffff
+0003 w 0000001c 00011000 00000000
+0003 K 00000003 00000007 00000027
+0003 w 0000001c 00012000 00000000
+0003 K 00000003 00000005 00000027
+0003 w 0000001c 00013000 00000000
+0003 K 00000003 00000003 00000027
+0003 w 0000001c 00014000 00000000
+0003 K 00000003 00000001 00000027
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000200 00000000
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000201 00000000
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000202 00000000
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000300 00000000
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000301 00000000
+0003 w 00000044 a5c30000 00000000
+0003 w 00000040 00000302 00000000
+0006 z 00000016 00001770 00000000
+0006 w 0000001c 00015000 00000000
+0006 K 00000003 00000006 00000000
+0006 w 0000001c 00016000 00000000
+0006 K 00000003 00000004 00000000
+0006 w 0000001c 00017000 00000000
+0006 K 00000003 00000008 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000200 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000201 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000202 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000300 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000301 00000000
+0006 w 00000044 a5c30000 00000000
+0006 w 00000040 00000302 00000000
+0009 z 00000021 00001770 00000000
+0009 r 00000008 00000004 00000004
--- /dev/null
+++ b/tests/cases/commit_core_reset/store.txt
@@ -0,0 +1 @@
+16 26 60 3 60 2 0
--- /dev/null
+++ b/tests/cases/commit_core_reset/summary.txt
@@ -0,0 +1,26 @@
+made by python3 -m model.gen_cases; rerun it from the repository root to remake
+sweep 0: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=4096, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 1: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=81920, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+sweep 2: Settings(enable=True, fresh=False, nx=8, ny=40, nz=1, vol_base=94208, b0=1000, db=100, yc=1280, zoff=1920, sc=48441, ro=131071, blend_w=128)
+  sectors [(0, 7), None, None, None]
+  segments per column 1, split words 0
+    tile 0 word 0 v0 0 n 8 b0 1000 
+gap sweep 0 fans 0,1 angles -2000,0 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 73 to 81, 0 columns with ri mod 8 = 7
+gap sweep 0 fans 1,2 angles 0,2000 members 5 columns 5 segments 5 words 5 voxels 40
+  ri 72 to 81, 0 columns with ri mod 8 = 7
+gap sweep 1 fans 3,4 angles 2000,0 members 5 columns 5 segments 5 words 5 voxels 40
+  ri 72 to 81, 0 columns with ri mod 8 = 7
+gap sweep 1 fans 4,5 angles 0,-2000 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 73 to 81, 0 columns with ri mod 8 = 7
+gap sweep 2 fans 6,7 angles -2000,0 members 6 columns 6 segments 6 words 6 voxels 48
+  ri 73 to 81, 0 columns with ri mod 8 = 7
+gap sweep 2 fans 7,8 angles 0,2000 members 5 columns 5 segments 5 words 5 voxels 40
+  ri 72 to 81, 0 columns with ri mod 8 = 7
+writes 33
--- /dev/null
+++ b/tests/cases/commit_core_reset/writes.txt
@@ -0,0 +1 @@
+33
--- /dev/null
+++ b/tests/cases/commit_core_reset/written.txt
@@ -0,0 +1,33 @@
+00100f ff 6cdac8b5a3917f6c
+001010 ff 56c6b6a695857564
+001011 ff 705cc8b4a08c7965
+001012 ff 7460ccb8a4907d69
+001013 ff 7461cdb9a5917d6a
+001014 ff 7e6ad6c2ae9a8773
+001015 ff 756351c0ae9c8b78
+001016 ff 716253c3b3a49584
+001017 ff 76695bcec0b3a697
+001018 ff 5c554dc6beb7b0a5
+001019 ff 655a4f44b9ada296
+014015 ff 897866554331a090
+014016 ff 938475655646b7a8
+014017 ff 8d7a66523e2a1685
+014018 ff 937f6b57432f1c8b
+014019 ff a18d7965513d2a98
+01400f ff ad9985715dc9b6a2
+014010 ff 9c8874604cb8a591
+014011 ff 937f6b5743af9c89
+014012 ff 8e7b67533f2b9785
+014013 ff 85715d4935218e7c
+014014 ff 85725e4a36228e7d
+01700f ff aca39a91887e766a
+017010 ff aaa39b948c857e73
+017011 ff 46bbafa4988d8274
+017012 ff 4cc1b5a99d918678
+017013 ff 3db4aba1978d8478
+017014 ff 38b1aaa29b938c82
+017015 ff 3e37afa8a0999287
+017016 ff 4a43bbb4aca59e93
+017017 ff 4538aa9c8e807265
+017018 ff 4c3dad9d8c7c6d5e
+017019 ff 5643af9b87735f4e
