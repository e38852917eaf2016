diff -ruN a/tests/cases/backref.vec b/tests/cases/backref.vec
--- a/tests/cases/backref.vec
+++ b/tests/cases/backref.vec
@@ -285,7 +285,7 @@
 D 00000400040000000000000a
 B 0000000062616261 0f 1 000a
 R 0002ffffffffffffffffffffffffffffffffffffffffffff00010000000300000100000a
-# tag 00000b rule 5 offset 0 length 160: one live thread per start, list limit, unverified
+# tag 00000b rule 5 offset 0 length 160: one live thread per start, list limit
 D 00000500a00000000000000b
 B 6161616161616161 ff 0 000b
 B 6161616161616161 ff 0 000b
@@ -307,7 +307,7 @@
 B 6161616161616161 ff 0 000b
 B 6161616161616161 ff 0 000b
 B 6161616161616161 ff 1 000b
-R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0200000b
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000b
 # tag 00000c rule 5 offset 0 length 66: (a+)b\1 on b'aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa...'
 D 00000500420000000000000c
 B 6161616161616161 ff 0 000c
@@ -1364,7 +1364,7 @@
 B 6262626262626262 ff 0 0024
 B 6161616161746262 ff 0 0024
 B 0000000000616161 07 1 0024
-R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000024
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000024
 # groups of one byte compared at the next step, from the first, second and third word of lists of
 # 29 threads, and behind lists of one word
 # configuration: 30 instructions, 32 closure entries
diff -ruN a/tests/cases/directed.vec b/tests/cases/directed.vec
--- a/tests/cases/directed.vec
+++ b/tests/cases/directed.vec
@@ -1054,7 +1054,7 @@
 R 0006ffffffffffffffffffffffffffffffffffffffffffff00060004000a000401000035
 # seventh to eleventh configurations: 32 live leaves hold 4 vectors each, and every leaf steps to
 # itself and to a partner, so each list of 128 threads meets 128 duplicates at the spacing that
-# the partner sets. A duplicate that is kept makes 129 threads and ends the window as unverified.
+# the partner sets. A duplicate that is kept makes 129 threads and meets the list limit.
 # configuration: 63 instructions, 4 closure entries
 #   rule 0: live leaves, partner the same leaf twice in one lane
 D 400000000000010410100003
diff -ruN a/tests/cases/errors.vec b/tests/cases/errors.vec
--- a/tests/cases/errors.vec
+++ b/tests/cases/errors.vec
@@ -322,8 +322,8 @@
 B 3232316231633133 ff 0 0014
 B 0000003178303130 1f 1 0014
 R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00010014
-# second configuration: a window that ends unverified by the list limit with live pairs in the
-# table, then windows whose seed lists hold the same pairs
+# second configuration: a window that ends at the list limit with live pairs in the table, then
+# windows whose seed lists hold the same pairs
 # configuration: 66 instructions, 5 closure entries
 #   rule 0: live keeper ahead of a live tree
 D 400000000000010410100003
@@ -457,18 +457,18 @@
 D 8000000000000000000001e0
 D 800000010000000000000000
 D 800000020000000000000000
-# tag 010015 rule 0 offset 0 length 8: 130 threads in the list of leaves, unverified
+# tag 010015 rule 0 offset 0 length 8: 130 threads in the list of leaves, list limit
 D 000000000800000000010015
 B 6161616161616161 ff 1 0015
-R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02010015
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07010015
 # tag 010016 rule 0 offset 0 length 2: the keeper of vector 0 leads to the match
 D 000000000200000000010016
 B 0000000000006d6d 03 1 0016
 R ffffffffffffffffffffffffffffffffffffffffffff0001ffffffffffffffff01010016
-# tag 010017 rule 0 offset 0 length 8: unverified again
+# tag 010017 rule 0 offset 0 length 8: list limit again
 D 000000000800000000010017
 B 6161616161616161 ff 1 0017
-R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02010017
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07010017
 # tag 010018 rule 0 offset 0 length 5: the keeper and the tree's pairs once more
 D 000000000500000000010018
 B 0000006d6d616161 1f 1 0018
diff -ruN a/tests/cases/fork.vec b/tests/cases/fork.vec
--- a/tests/cases/fork.vec
+++ b/tests/cases/fork.vec
@@ -438,10 +438,10 @@
 D 4000007f0000000000000000
 D 8000000000000000000001e0
 D 800000010000000000000000
-# tag 000008 rule 0 offset 0 length 6: 129 threads in the second list of leaves, unverified
+# tag 000008 rule 0 offset 0 length 6: 129 threads in the second list of leaves, list limit
 D 000000000600000000000008
 B 0000616161616161 3f 1 0008
-R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000008
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000008
 # fourth configuration: 64 live and 64 plain threads, the plain ones met again in later words
 # configuration: 95 instructions, 10 closure entries
 #   rule 0: mixed trees
diff -ruN a/tests/cases/list_limit.vec b/tests/cases/list_limit.vec
--- a/tests/cases/list_limit.vec
+++ b/tests/cases/list_limit.vec
@@ -0,0 +1,776 @@
+# list_limit.vec, generated by python3 -m model.vectors; do not edit
+# the list limit and the replay limits, alone, in one step and in turn
+# rule 0 holds 127 threads from the fifth byte on. 'J' adds one thread, 'L' two, 'N' meets a
+# second empty backreference, 'M' does both, and 'H' adds a thread that compares byte 0 on the next
+# step, beyond the history from byte 129 on. Rule 2 seeds the same threads on 'K' behind its
+# restart, and rule 1 matches on 'Z'.
+# configuration: 83 instructions, 16 closure entries
+#   rule 0: 127 threads
+#   rule 1: Z
+#   rule 2: restart, then 127 threads on K
+D 400000000000010410100003
+D 400000010000010420300003
+D 400000020000010430500003
+D 400000030000010440700003
+D 400000040000010450900003
+D 400000050000010460b00003
+D 400000060000010470d00003
+D 400000070000010480f00003
+D 400000080000010491100003
+D 4000000900000104a1300003
+D 4000000a00000104b1500003
+D 4000000b00000104c1700003
+D 4000000c00000104d1900003
+D 4000000d00000104e1b00003
+D 4000000e00000104f1d00003
+D 4000000f0000010501f00003
+D 400000100000010512100003
+D 400000110000010522300003
+D 400000120000010532500003
+D 400000130000010542700003
+D 400000140000010552900003
+D 400000150000010562b00003
+D 400000160000010572d00003
+D 400000170000010582f00003
+D 400000180000010593100003
+D 4000001900000105a3300003
+D 4000001a00000105b3500003
+D 4000001b00000105c3700003
+D 4000001c00000101d3900003
+D 4000001d00000101e3b00003
+D 4000001e00000101f3d00003
+D 4000001f0000010001f00003
+D 400000200000010002000003
+D 400000210000010002100003
+D 400000220000010002200003
+D 400000230000010002300003
+D 400000240000010002400003
+D 400000250000010002500003
+D 400000260000010002600003
+D 400000270000010002700003
+D 400000280000010002800003
+D 400000290000010002900003
+D 4000002a0000010002a00003
+D 4000002b0000010002b00003
+D 4000002c0000010002c00003
+D 4000002d0000010002d00003
+D 4000002e0000010002e00003
+D 4000002f0000010002f00003
+D 400000300000010003000003
+D 400000310000010003100003
+D 400000320000010003200003
+D 400000330000010003300003
+D 400000340000010003400003
+D 400000350000010003500003
+D 400000360000010003600003
+D 400000370000010003700003
+D 400000380000010003800003
+D 400000390000010003900003
+D 4000003a0000010003a00003
+D 4000003b0000010003b00003
+D 4000003c0000010003c00003
+D 4000003d0000010003d00003
+D 4000003e0000000000000000
+D 4000003f0000000603f00003
+D 40000040000000800415a5a1
+D 400000410000000000000005
+D 40000042000000061c200003
+D 40000043000000000604d4c1
+D 400000440000000004400003
+D 400000450000000004500003
+D 40000046000000063c600003
+D 40000047000000000634e4d1
+D 400000480000000006200024
+D 400000490000000004100024
+D 4000004a0000000006500003
+D 4000004b0000000664b00003
+D 4000004c0000000006448481
+D 4000004d0000000004100014
+D 4000004e0000000004e00003
+D 4000004f0000000684f00003
+D 40000050000000000524a4a1
+D 40000051000000000674b4b1
+D 400000520000000005200003
+D 400000530000000000000000
+D 400000540000000000000000
+D 400000550000000000000000
+D 400000560000000000000000
+D 400000570000000000000000
+D 400000580000000000000000
+D 400000590000000000000000
+D 4000005a0000000000000000
+D 4000005b0000000000000000
+D 4000005c0000000000000000
+D 4000005d0000000000000000
+D 4000005e0000000000000000
+D 4000005f0000000000000000
+D 400000600000000001000044
+D 400000610000000001800045
+D 40000062000000082b800049
+D 400000630000000c4bc01848
+D 400000640000000827c0004d
+D 40000065000000000180044b
+D 40000066000000000100004e
+D 40000067000000000100003f
+D 400000680000000001000042
+D 400000690000000001000046
+D 4000006a000000000100024a
+D 4000006b000000000100004f
+D 4000006c0000000001008000
+D 4000006d0000000001010000
+D 4000006e0000000001020000
+D 4000006f0000000001840000
+D 400000700000000000000000
+D 400000710000000000000000
+D 400000720000000000000000
+D 400000730000000000000000
+D 400000740000000000000000
+D 400000750000000000000000
+D 400000760000000000000000
+D 400000770000000000000000
+D 400000780000000000000000
+D 400000790000000000000000
+D 4000007a0000000000000000
+D 4000007b0000000000000000
+D 4000007c0000000000000000
+D 4000007d0000000000000000
+D 4000007e0000000000000000
+D 4000007f0000000000000000
+D 8000000000000000000001e6
+D 800000010000000000000140
+D 800000020000000000000151
+# the list limit alone, and the windows after it
+# tag 000001 rule 0 offset 0 length 16: L at 8, 129 threads at step 8
+D 000000001000000000000001
+B 6161616161616161 ff 0 0001
+B 616161616161614c ff 1 0001
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000001
+# tag 000002 rule 0 offset 0 length 11: Z at 8, match
+D 000000000b00000000000002
+B 6161616161616161 ff 0 0002
+B 000000000061615a 07 1 0002
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000801000002
+# tag 000003 rule 0 offset 300 length 10: L at 1, the list reaches 129 as the tree fills at step 4
+D 000000000a012c0000000003
+B 6161616161614c61 ff 0 0003
+B 0000000000006161 03 1 0003
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000003
+# tag 000004 rule 1 offset 0 length 4: match after a list-limit window
+D 000001000400000000000004
+B 00000000635a6261 0f 1 0004
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000201000004
+# tag 000005 rule 2 offset 0 length 16: L at 11, the restart's thread is the 129th
+D 000002001000000000000005
+B 61616161614b6161 ff 0 0005
+B 616161614c616161 ff 1 0005
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000005
+# tag 000006 rule 2 offset 0 length 13: 127 threads to the end
+D 000002000d00000000000006
+B 61616161614b6161 ff 0 0006
+B 0000006161616161 1f 1 0006
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000006
+# tag 000007 rule 0 offset 0 length 12: the match cuts the list to three, and L adds two
+D 000000000c00000000000007
+B 6161616161616161 ff 0 0007
+B 000000004c61615a 0f 1 0007
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000801000007
+# tag 000008 rule 0 offset 0 length 13: J at 8, 128 threads and no limit
+D 000000000d00000000000008
+B 6161616161616161 ff 0 0008
+B 000000616161614a 1f 1 0008
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000008
+# the replay limits alone
+# tag 000009 rule 0 offset 0 length 13: N at 8, a second empty backreference in a full list
+D 000000000d00000000000009
+B 6161616161616161 ff 0 0009
+B 000000616161614e 1f 1 0009
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000009
+# tag 00000a rule 0 offset 0 length 12: no limit after an unverified window
+D 000000000c0000000000000a
+B 6161616161616161 ff 0 000a
+B 0000000061616161 0f 1 000a
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0000000a
+# tag 00000b rule 0 offset 0 length 131: H at 128, byte 0 lies 129 bytes back at step 129
+D 00000000830000000000000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 6161616161616161 ff 0 000b
+B 0000000000616148 07 1 000b
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0200000b
+# tag 00000c rule 0 offset 40000 length 130: H at 127, byte 0 lies 128 bytes back and equals byte 128
+D 00000000829c40000000000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 6161616161616161 ff 0 000c
+B 4861616161616161 ff 0 000c
+B 0000000000006161 03 1 000c
+R 9cc0ffffffffffffffffffffffffffffffffffffffffffff9c419c40ffffffff0100000c
+# both in one step, either 8'h02 or 8'h07
+# tag 00000d rule 0 offset 0 length 13: M at 8, two threads join and a second empty backreference
+D 000000000d0000000000000d
+B 6161616161616161 ff 0 000d
+B 000000616161614d 1f 1 000d
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000d
+# tag 00000e rule 0 offset 0 length 11: match after a window of either status
+D 000000000b0000000000000e
+B 6161616161616161 ff 0 000e
+B 000000000061615a 07 1 000e
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00080100000e
+# tag 00000f rule 0 offset 0 length 133: H at 128 and L at 129, history and list at step 129
+D 00000000850000000000000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 6161616161616161 ff 0 000f
+B 0000006161614c48 1f 1 000f
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000f
+# tag 000010 rule 0 offset 0 length 131: H at 128 and M at 129, all three at step 129
+D 000000008300000000000010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 6161616161616161 ff 0 0010
+B 0000000000614d48 07 1 0010
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000010
+# tag 000011 rule 2 offset 0 length 13: M at 11, the restart's thread is the 129th
+D 000002000d00000000000011
+B 61616161614b6161 ff 0 0011
+B 000000614d616161 1f 1 0011
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000011
+# a limit met at the last byte, and one that only a step after the last byte would meet
+# tag 000012 rule 0 offset 0 length 9: L on the last byte
+D 000000000900000000000012
+B 6161616161616161 ff 0 0012
+B 000000000000004c 01 1 0012
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000012
+# tag 000013 rule 1 offset 0 length 1: one byte, match
+D 000001000100000000000013
+B 000000000000005a 01 1 0013
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000001000013
+# tag 000014 rule 0 offset 0 length 9: M on the last byte
+D 000000000900000000000014
+B 6161616161616161 ff 0 0014
+B 000000000000004d 01 1 0014
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000014
+# tag 000015 rule 0 offset 0 length 9: N on the last byte
+D 000000000900000000000015
+B 6161616161616161 ff 0 0015
+B 000000000000004e 01 1 0015
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000015
+# tag 000016 rule 0 offset 0 length 129: H at 128 on the last byte, its compare would come after the window
+D 000000008100000000000016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 6161616161616161 ff 0 0016
+B 0000000000000048 01 1 0016
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000016
+# limits in turn, the first step that meets one decides
+# tag 000017 rule 0 offset 0 length 13: N at 8, L at 9
+D 000000000d00000000000017
+B 6161616161616161 ff 0 0017
+B 0000006161614c4e 1f 1 0017
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000017
+# tag 000018 rule 0 offset 0 length 13: L at 8, N at 9
+D 000000000d00000000000018
+B 6161616161616161 ff 0 0018
+B 0000006161614e4c 1f 1 0018
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000018
+# tag 000019 rule 0 offset 0 length 132: H at 128, history at 129, L at 130
+D 000000008400000000000019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 6161616161616161 ff 0 0019
+B 00000000614c6148 0f 1 0019
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000019
+# tag 00001a rule 0 offset 0 length 130: L at 120, history at 130
+D 00000000820000000000001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 6161616161616161 ff 0 001a
+B 616161616161614c ff 0 001a
+B 0000000000006148 03 1 001a
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001a
+# tag 00001b rule 0 offset 0 length 130: J at 120 and H at 128, 129 threads at step 128, history at 129
+D 00000000820000000000001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 6161616161616161 ff 0 001b
+B 616161616161614a ff 0 001b
+B 0000000000006148 03 1 001b
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001b
+# tag 00001c rule 0 offset 0 length 23: J at 8 and H at 20, 129 threads at step 20, a compare that passes at 21
+D 00000000170000000000001c
+B 6161616161616161 ff 0 001c
+B 616161616161614a ff 0 001c
+B 0061614861616161 7f 1 001c
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001c
+# tag 00001d rule 0 offset 0 length 22: J at 8 and H at 20, 129 threads at step 20, N at 21
+D 00000000160000000000001d
+B 6161616161616161 ff 0 001d
+B 616161616161614a ff 0 001d
+B 00004e4861616161 3f 1 001d
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001d
+# tag 00001e rule 0 offset 0 length 13: J at 8, N at 9 with 128 threads
+D 000000000d0000000000001e
+B 6161616161616161 ff 0 001e
+B 0000006161614e4a 1f 1 001e
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0200001e
+# the list limit met at the end of a step, a replay limit in the next by one of its first threads
+# tag 00001f rule 2 offset 0 length 14: L at 11, the restart's thread is the 129th, N at 12 for the 8th thread
+D 000002000e0000000000001f
+B 61616161614b6161 ff 0 001f
+B 0000614e4c616161 3f 1 001f
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001f
+# tag 000020 rule 2 offset 0 length 14: J at 11, 128 threads, N at 12 for the 6th thread
+D 000002000e00000000000020
+B 61616161614b6161 ff 0 0020
+B 0000614e4a616161 3f 1 0020
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000020
+# tag 000021 rule 2 offset 0 length 134: J at 11 and H at 131, the restart's thread is the 129th, history at 132 for the 9th thread
+D 000002008600000000000021
+B 61616161614b6161 ff 0 0021
+B 616161614a616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 6161616161616161 ff 0 0021
+B 0000616148616161 3f 1 0021
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000021
+# tag 000022 rule 2 offset 0 length 134: H at 131, 128 threads, history at 132 for the 9th thread
+D 000002008600000000000022
+B 61616161614b6161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 6161616161616161 ff 0 0022
+B 0000616148616161 3f 1 0022
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000022
+# second configuration: the same, two roots ahead of the watchers, whose threads follow 58 leaves
+# configuration: 83 instructions, 16 closure entries
+#   rule 0: 127 threads, two roots ahead
+#   rule 1: Z
+#   rule 2: restart, then the same on K
+D 400000000000010410100003
+D 400000010000010420300003
+D 400000020000010430500003
+D 400000030000010440700003
+D 400000040000010450900003
+D 400000050000010460b00003
+D 400000060000010470d00003
+D 400000070000010480f00003
+D 400000080000010491100003
+D 4000000900000104a1300003
+D 4000000a00000104b1500003
+D 4000000b00000104c1700003
+D 4000000c00000104d1900003
+D 4000000d00000104e1b00003
+D 4000000e00000104f1d00003
+D 4000000f0000010501f00003
+D 400000100000010512100003
+D 400000110000010522300003
+D 400000120000010532500003
+D 400000130000010542700003
+D 400000140000010552900003
+D 400000150000010562b00003
+D 400000160000010572d00003
+D 400000170000010582f00003
+D 400000180000010593100003
+D 4000001900000105a3300003
+D 4000001a00000105b3500003
+D 4000001b00000105c3700003
+D 4000001c00000101d3900003
+D 4000001d00000101e3b00003
+D 4000001e00000101f3d00003
+D 4000001f0000010001f00003
+D 400000200000010002000003
+D 400000210000010002100003
+D 400000220000010002200003
+D 400000230000010002300003
+D 400000240000010002400003
+D 400000250000010002500003
+D 400000260000010002600003
+D 400000270000010002700003
+D 400000280000010002800003
+D 400000290000010002900003
+D 4000002a0000010002a00003
+D 4000002b0000010002b00003
+D 4000002c0000010002c00003
+D 4000002d0000010002d00003
+D 4000002e0000010002e00003
+D 4000002f0000010002f00003
+D 400000300000010003000003
+D 400000310000010003100003
+D 400000320000010003200003
+D 400000330000010003300003
+D 400000340000010003400003
+D 400000350000010003500003
+D 400000360000010003600003
+D 400000370000010003700003
+D 400000380000010003800003
+D 400000390000010003900003
+D 4000003a0000010003a00003
+D 4000003b0000010003b00003
+D 4000003c0000010003c00003
+D 4000003d0000010003d00003
+D 4000003e0000000000000000
+D 4000003f0000000603f00003
+D 40000040000000800415a5a1
+D 400000410000000000000005
+D 40000042000000061c200003
+D 40000043000000000604d4c1
+D 400000440000000004400003
+D 400000450000000004500003
+D 40000046000000063c600003
+D 40000047000000000634e4d1
+D 400000480000000006200024
+D 400000490000000004100024
+D 4000004a0000000006500003
+D 4000004b0000000664b00003
+D 4000004c0000000006448481
+D 4000004d0000000004100014
+D 4000004e0000000004e00003
+D 4000004f0000000684f00003
+D 40000050000000000524a4a1
+D 40000051000000000674b4b1
+D 400000520000000005200003
+D 400000530000000000000000
+D 400000540000000000000000
+D 400000550000000000000000
+D 400000560000000000000000
+D 400000570000000000000000
+D 400000580000000000000000
+D 400000590000000000000000
+D 4000005a0000000000000000
+D 4000005b0000000000000000
+D 4000005c0000000000000000
+D 4000005d0000000000000000
+D 4000005e0000000000000000
+D 4000005f0000000000000000
+D 400000600000000001000044
+D 400000610000000001800045
+D 40000062000000082b800049
+D 400000630000000c4bc01848
+D 400000640000000827c0004d
+D 40000065000000000180044b
+D 40000066000000000100004e
+D 400000670000000001008000
+D 400000680000000001010000
+D 40000069000000000100003f
+D 4000006a0000000001000042
+D 4000006b0000000001000046
+D 4000006c000000000100024a
+D 4000006d000000000100004f
+D 4000006e0000000001020000
+D 4000006f0000000001840000
+D 400000700000000000000000
+D 400000710000000000000000
+D 400000720000000000000000
+D 400000730000000000000000
+D 400000740000000000000000
+D 400000750000000000000000
+D 400000760000000000000000
+D 400000770000000000000000
+D 400000780000000000000000
+D 400000790000000000000000
+D 4000007a0000000000000000
+D 4000007b0000000000000000
+D 4000007c0000000000000000
+D 4000007d0000000000000000
+D 4000007e0000000000000000
+D 4000007f0000000000000000
+D 8000000000000000000001e6
+D 800000010000000000000140
+D 800000020000000000000151
+# tag 000023 rule 0 offset 0 length 13: L at 8, N at 9 for the 67th thread
+D 000000000d00000000000023
+B 6161616161616161 ff 0 0023
+B 0000006161614e4c 1f 1 0023
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000023
+# tag 000024 rule 0 offset 0 length 13: J at 8, 128 threads, N at 9 for the 65th thread
+D 000000000d00000000000024
+B 6161616161616161 ff 0 0024
+B 0000006161614e4a 1f 1 0024
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff02000024
+# tag 000025 rule 0 offset 0 length 131: J at 8 and H at 128, 129 threads at step 128, history at 129 for the 68th thread
+D 000000008300000000000025
+B 6161616161616161 ff 0 0025
+B 616161616161614a ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 6161616161616161 ff 0 0025
+B 0000000000616148 07 1 0025
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000025
+# third configuration: the same, four roots ahead of the watchers, whose threads follow 116 leaves
+# configuration: 83 instructions, 16 closure entries
+#   rule 0: 127 threads, four roots ahead
+#   rule 1: Z
+#   rule 2: restart, then the same on K
+D 400000000000010410100003
+D 400000010000010420300003
+D 400000020000010430500003
+D 400000030000010440700003
+D 400000040000010450900003
+D 400000050000010460b00003
+D 400000060000010470d00003
+D 400000070000010480f00003
+D 400000080000010491100003
+D 4000000900000104a1300003
+D 4000000a00000104b1500003
+D 4000000b00000104c1700003
+D 4000000c00000104d1900003
+D 4000000d00000104e1b00003
+D 4000000e00000104f1d00003
+D 4000000f0000010501f00003
+D 400000100000010512100003
+D 400000110000010522300003
+D 400000120000010532500003
+D 400000130000010542700003
+D 400000140000010552900003
+D 400000150000010562b00003
+D 400000160000010572d00003
+D 400000170000010582f00003
+D 400000180000010593100003
+D 4000001900000105a3300003
+D 4000001a00000105b3500003
+D 4000001b00000105c3700003
+D 4000001c00000101d3900003
+D 4000001d00000101e3b00003
+D 4000001e00000101f3d00003
+D 4000001f0000010001f00003
+D 400000200000010002000003
+D 400000210000010002100003
+D 400000220000010002200003
+D 400000230000010002300003
+D 400000240000010002400003
+D 400000250000010002500003
+D 400000260000010002600003
+D 400000270000010002700003
+D 400000280000010002800003
+D 400000290000010002900003
+D 4000002a0000010002a00003
+D 4000002b0000010002b00003
+D 4000002c0000010002c00003
+D 4000002d0000010002d00003
+D 4000002e0000010002e00003
+D 4000002f0000010002f00003
+D 400000300000010003000003
+D 400000310000010003100003
+D 400000320000010003200003
+D 400000330000010003300003
+D 400000340000010003400003
+D 400000350000010003500003
+D 400000360000010003600003
+D 400000370000010003700003
+D 400000380000010003800003
+D 400000390000010003900003
+D 4000003a0000010003a00003
+D 4000003b0000010003b00003
+D 4000003c0000010003c00003
+D 4000003d0000010003d00003
+D 4000003e0000000000000000
+D 4000003f0000000603f00003
+D 40000040000000800415a5a1
+D 400000410000000000000005
+D 40000042000000061c200003
+D 40000043000000000604d4c1
+D 400000440000000004400003
+D 400000450000000004500003
+D 40000046000000063c600003
+D 40000047000000000634e4d1
+D 400000480000000006200024
+D 400000490000000004100024
+D 4000004a0000000006500003
+D 4000004b0000000664b00003
+D 4000004c0000000006448481
+D 4000004d0000000004100014
+D 4000004e0000000004e00003
+D 4000004f0000000684f00003
+D 40000050000000000524a4a1
+D 40000051000000000674b4b1
+D 400000520000000005200003
+D 400000530000000000000000
+D 400000540000000000000000
+D 400000550000000000000000
+D 400000560000000000000000
+D 400000570000000000000000
+D 400000580000000000000000
+D 400000590000000000000000
+D 4000005a0000000000000000
+D 4000005b0000000000000000
+D 4000005c0000000000000000
+D 4000005d0000000000000000
+D 4000005e0000000000000000
+D 4000005f0000000000000000
+D 400000600000000001000044
+D 400000610000000001800045
+D 40000062000000082b800049
+D 400000630000000c4bc01848
+D 400000640000000827c0004d
+D 40000065000000000180044b
+D 40000066000000000100004e
+D 400000670000000001008000
+D 400000680000000001010000
+D 400000690000000001020000
+D 4000006a0000000001040000
+D 4000006b000000000100003f
+D 4000006c0000000001000042
+D 4000006d0000000001000046
+D 4000006e000000000100024a
+D 4000006f000000000180004f
+D 400000700000000000000000
+D 400000710000000000000000
+D 400000720000000000000000
+D 400000730000000000000000
+D 400000740000000000000000
+D 400000750000000000000000
+D 400000760000000000000000
+D 400000770000000000000000
+D 400000780000000000000000
+D 400000790000000000000000
+D 4000007a0000000000000000
+D 4000007b0000000000000000
+D 4000007c0000000000000000
+D 4000007d0000000000000000
+D 4000007e0000000000000000
+D 4000007f0000000000000000
+D 8000000000000000000001e6
+D 800000010000000000000140
+D 800000020000000000000151
+# tag 000026 rule 0 offset 0 length 13: L at 8, N at 9 for the 125th thread
+D 000000000d00000000000026
+B 6161616161616161 ff 0 0026
+B 0000006161614e4c 1f 1 0026
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000026
+K 49977
+W 4067
diff -ruN a/tests/cases/list_limit_held.vec b/tests/cases/list_limit_held.vec
--- a/tests/cases/list_limit_held.vec
+++ b/tests/cases/list_limit_held.vec
@@ -0,0 +1,305 @@
+# list_limit_held.vec, generated by python3 -m model.vectors; do not edit
+# list-limit results held by res_ready and lost to rst_core_n
+# rule 0 holds 127 threads from the fifth byte on. 'J' adds one thread, 'L' two, 'N' meets a
+# second empty backreference, 'M' does both, and 'H' adds a thread that compares byte 0 on the next
+# step, beyond the history from byte 129 on. Rule 2 seeds the same threads on 'K' behind its
+# restart, and rule 1 matches on 'Z'.
+# configuration: 83 instructions, 16 closure entries
+#   rule 0: 127 threads
+#   rule 1: Z
+#   rule 2: restart, then 127 threads on K
+D 400000000000010410100003
+D 400000010000010420300003
+D 400000020000010430500003
+D 400000030000010440700003
+D 400000040000010450900003
+D 400000050000010460b00003
+D 400000060000010470d00003
+D 400000070000010480f00003
+D 400000080000010491100003
+D 4000000900000104a1300003
+D 4000000a00000104b1500003
+D 4000000b00000104c1700003
+D 4000000c00000104d1900003
+D 4000000d00000104e1b00003
+D 4000000e00000104f1d00003
+D 4000000f0000010501f00003
+D 400000100000010512100003
+D 400000110000010522300003
+D 400000120000010532500003
+D 400000130000010542700003
+D 400000140000010552900003
+D 400000150000010562b00003
+D 400000160000010572d00003
+D 400000170000010582f00003
+D 400000180000010593100003
+D 4000001900000105a3300003
+D 4000001a00000105b3500003
+D 4000001b00000105c3700003
+D 4000001c00000101d3900003
+D 4000001d00000101e3b00003
+D 4000001e00000101f3d00003
+D 4000001f0000010001f00003
+D 400000200000010002000003
+D 400000210000010002100003
+D 400000220000010002200003
+D 400000230000010002300003
+D 400000240000010002400003
+D 400000250000010002500003
+D 400000260000010002600003
+D 400000270000010002700003
+D 400000280000010002800003
+D 400000290000010002900003
+D 4000002a0000010002a00003
+D 4000002b0000010002b00003
+D 4000002c0000010002c00003
+D 4000002d0000010002d00003
+D 4000002e0000010002e00003
+D 4000002f0000010002f00003
+D 400000300000010003000003
+D 400000310000010003100003
+D 400000320000010003200003
+D 400000330000010003300003
+D 400000340000010003400003
+D 400000350000010003500003
+D 400000360000010003600003
+D 400000370000010003700003
+D 400000380000010003800003
+D 400000390000010003900003
+D 4000003a0000010003a00003
+D 4000003b0000010003b00003
+D 4000003c0000010003c00003
+D 4000003d0000010003d00003
+D 4000003e0000000000000000
+D 4000003f0000000603f00003
+D 40000040000000800415a5a1
+D 400000410000000000000005
+D 40000042000000061c200003
+D 40000043000000000604d4c1
+D 400000440000000004400003
+D 400000450000000004500003
+D 40000046000000063c600003
+D 40000047000000000634e4d1
+D 400000480000000006200024
+D 400000490000000004100024
+D 4000004a0000000006500003
+D 4000004b0000000664b00003
+D 4000004c0000000006448481
+D 4000004d0000000004100014
+D 4000004e0000000004e00003
+D 4000004f0000000684f00003
+D 40000050000000000524a4a1
+D 40000051000000000674b4b1
+D 400000520000000005200003
+D 400000530000000000000000
+D 400000540000000000000000
+D 400000550000000000000000
+D 400000560000000000000000
+D 400000570000000000000000
+D 400000580000000000000000
+D 400000590000000000000000
+D 4000005a0000000000000000
+D 4000005b0000000000000000
+D 4000005c0000000000000000
+D 4000005d0000000000000000
+D 4000005e0000000000000000
+D 4000005f0000000000000000
+D 400000600000000001000044
+D 400000610000000001800045
+D 40000062000000082b800049
+D 400000630000000c4bc01848
+D 400000640000000827c0004d
+D 40000065000000000180044b
+D 40000066000000000100004e
+D 40000067000000000100003f
+D 400000680000000001000042
+D 400000690000000001000046
+D 4000006a000000000100024a
+D 4000006b000000000100004f
+D 4000006c0000000001008000
+D 4000006d0000000001010000
+D 4000006e0000000001020000
+D 4000006f0000000001840000
+D 400000700000000000000000
+D 400000710000000000000000
+D 400000720000000000000000
+D 400000730000000000000000
+D 400000740000000000000000
+D 400000750000000000000000
+D 400000760000000000000000
+D 400000770000000000000000
+D 400000780000000000000000
+D 400000790000000000000000
+D 4000007a0000000000000000
+D 4000007b0000000000000000
+D 4000007c0000000000000000
+D 4000007d0000000000000000
+D 4000007e0000000000000000
+D 4000007f0000000000000000
+D 8000000000000000000001e6
+D 800000010000000000000140
+D 800000020000000000000151
+# an H line holds res_ready low for 2000 cycles once the results ahead of its tag
+# have left
+# tag 000001 rule 1 offset 0 length 4: Z on b'abZc'
+D 000001000400000000000001
+B 00000000635a6261 0f 1 0001
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000201000001
+# tag 000002 rule 0 offset 0 length 32: list limit at 8, held while later results queue
+D 000000002000000000000002
+B 6161616161616161 ff 0 0002
+B 616161616161614c ff 0 0002
+B 6161616161616161 ff 0 0002
+B 6161616161616161 ff 1 0002
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000002
+H 000002 2000
+# tag 000003 rule 1 offset 0 length 2: Z on b'Zq'
+D 000001000200000000000003
+B 000000000000715a 03 1 0003
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000001000003
+# tag 000004 rule 0 offset 0 length 6: 127 threads on b'aaaaaa'
+D 000000000600000000000004
+B 0000616161616161 3f 1 0004
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000004
+# tag 000005 rule 1 offset 0 length 3: Z on b'xxZ'
+D 000001000300000000000005
+B 00000000005a7878 07 1 0005
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000201000005
+# tag 000006 rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaM'
+D 000000000900000000000006
+B 6161616161616161 ff 0 0006
+B 000000000000004d 01 1 0006
+E ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000006
+# tag 000007 rule 1 offset 0 length 1: Z on b'Z'
+D 000001000100000000000007
+B 000000000000005a 01 1 0007
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000001000007
+# tag 000008 rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaL'
+D 000000000900000000000008
+B 6161616161616161 ff 0 0008
+B 000000000000004c 01 1 0008
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000008
+# tag 000009 rule 1 offset 0 length 2: a match held with list-limit results behind it
+D 000001000200000000000009
+B 0000000000005a71 03 1 0009
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000101000009
+H 000009 2000
+# tag 00000a rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaL'
+D 00000000090000000000000a
+B 6161616161616161 ff 0 000a
+B 000000000000004c 01 1 000a
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000a
+# tag 00000b rule 0 offset 0 length 10: 127 threads on b'aaaaaaaaaL'
+D 000000000a0000000000000b
+B 6161616161616161 ff 0 000b
+B 0000000000004c61 03 1 000b
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000b
+# tag 00000c rule 2 offset 0 length 12: restart, then 127 threads on K on b'aaKaaaaaaaaL'
+D 000002000c0000000000000c
+B 61616161614b6161 ff 0 000c
+B 000000004c616161 0f 1 000c
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000c
+# tag 00000d rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaN'
+D 00000000090000000000000d
+B 6161616161616161 ff 0 000d
+B 000000000000004e 01 1 000d
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0200000d
+# a C line holds res_ready in the same way, stops the payload after some beats of the tag's
+# packet, and pulses rst_core_n 3000 cycles later. The window, its result and the queued
+# candidates are lost.
+# tag 00000e rule 0 offset 0 length 64: list limit at 8, rst_core_n with five beats to drain
+D 00000000400000000000000e
+B 6161616161616161 ff 0 000e
+B 616161616161614c ff 0 000e
+B 6161616161616161 ff 0 000e
+B 6161616161616161 ff 0 000e
+B 6161616161616161 ff 0 000e
+B 6161616161616161 ff 0 000e
+B 6161616161616161 ff 0 000e
+B 6161616161616161 ff 1 000e
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700000e
+C 00000e 3 3000
+# tag 00000f rule 1 offset 0 length 2: Z on b'Zq'
+D 00000100020000000000000f
+B 000000000000715a 03 1 000f
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000100000f
+# tag 000010 rule 0 offset 0 length 12: 127 threads on b'aaaaaaaaLaaa'
+D 000000000c00000000000010
+B 6161616161616161 ff 0 0010
+B 000000006161614c 0f 1 0010
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000010
+# tag 000011 rule 0 offset 0 length 11: 127 threads on b'aaaaaaaaZaa'
+D 000000000b00000000000011
+B 6161616161616161 ff 0 0011
+B 000000000061615a 07 1 0011
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000801000011
+# tag 000012 rule 1 offset 0 length 2: Z on b'bZ'
+D 000001000200000000000012
+B 0000000000005a62 03 1 0012
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000101000012
+# tag 000013 rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaL'
+D 000000000900000000000013
+B 6161616161616161 ff 0 0013
+B 000000000000004c 01 1 0013
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000013
+# tag 000014 rule 2 offset 0 length 12: restart, then 127 threads on K on b'aaKaaaaaaaaL'
+D 000002000c00000000000014
+B 61616161614b6161 ff 0 0014
+B 000000004c616161 0f 1 0014
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000014
+# tag 000015 rule 1 offset 0 length 3: Z on b'ccZ'
+D 000001000300000000000015
+B 00000000005a6363 07 1 0015
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000201000015
+# tag 000016 rule 0 offset 0 length 10: 127 threads on b'aaaaaaaaaa'
+D 000000000a00000000000016
+B 6161616161616161 ff 0 0016
+B 0000000000006161 03 1 0016
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00000016
+# tag 000017 rule 0 offset 0 length 32: list limit at 8, rst_core_n with the result out
+D 000000002000000000000017
+B 6161616161616161 ff 0 0017
+B 616161616161614c ff 0 0017
+B 6161616161616161 ff 0 0017
+B 6161616161616161 ff 1 0017
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000017
+C 000017 4 3000
+# tag 000018 rule 1 offset 0 length 2: Z on b'Zq'
+D 000001000200000000000018
+B 000000000000715a 03 1 0018
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff000001000018
+# tag 000019 rule 0 offset 0 length 12: 127 threads on b'aaaaaaaaLaaa'
+D 000000000c00000000000019
+B 6161616161616161 ff 0 0019
+B 000000006161614c 0f 1 0019
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff07000019
+# tag 00001a rule 0 offset 0 length 11: 127 threads on b'aaaaaaaaZaa'
+D 000000000b0000000000001a
+B 6161616161616161 ff 0 001a
+B 000000000061615a 07 1 001a
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00080100001a
+# tag 00001b rule 1 offset 0 length 2: Z on b'bZ'
+D 00000100020000000000001b
+B 0000000000005a62 03 1 001b
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00010100001b
+# tag 00001c rule 0 offset 0 length 9: 127 threads on b'aaaaaaaaL'
+D 00000000090000000000001c
+B 6161616161616161 ff 0 001c
+B 000000000000004c 01 1 001c
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001c
+# tag 00001d rule 2 offset 0 length 12: restart, then 127 threads on K on b'aaKaaaaaaaaL'
+D 000002000c0000000000001d
+B 61616161614b6161 ff 0 001d
+B 000000004c616161 0f 1 001d
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0700001d
+# tag 00001e rule 1 offset 0 length 3: Z on b'ccZ'
+D 00000100030000000000001e
+B 00000000005a6363 07 1 001e
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff00020100001e
+# tag 00001f rule 0 offset 0 length 10: 127 threads on b'aaaaaaaaaa'
+D 000000000a0000000000001f
+B 6161616161616161 ff 0 001f
+B 0000000000006161 03 1 001f
+R ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff0000001f
+K 3976
+W 241
