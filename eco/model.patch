diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5721d4a..c27f548 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -484,9 +484,87 @@ def full_field_cases():
     return cases
 
 
+def clip_parts(kind, excess):
+    """17 parts that bring a charge or shot sum to its maximum plus excess."""
+    if kind == "charge":
+        return [(1, 0xFFFF)] * 16 + [(1, 15 + excess)]
+    return [(255, 100)] * 16 + [(15 + excess, 100)]
+
+
+def clip_records(rng, index, kind, excess, field_end=False):
+    records = [charge_record(rng, index, shots, charge) for shots, charge in clip_parts(kind, excess)]
+    rng.shuffle(records)
+    return close_field(records) if field_end else records
+
+
+def clip_field(cases, records, frame, clipped):
+    words = cases.field(records, frame)
+    if (words[-1] >> 25) & 1 != clipped:
+        raise AssertionError("clip field %d: end word %08x" % (len(cases.fields) - 1, words[-1]))
+
+
+def clip_cases():
+    rng = random.Random(1212)
+    cases = CaseSet("clip")
+    frame = cases.frame(physical_frame(rng))
+
+    # One subfield in each bank, bank {y[0], x[0]}
+    banks = [subfield(12, 6), subfield(20, 17), subfield(5, 26), subfield(27, 9)]
+    others = distinct_positions(rng, 8, taken=banks)
+
+    def lone(count=2):
+        return spread_records(rng, [(index, random_parts(rng)) for index in distinct_positions(
+            rng, count, taken=banks)])
+
+    # Charge, then shots, over the maximum by one in each bank
+    for kind in ("charge", "shots"):
+        for bank, index in enumerate(banks):
+            tail = spread_records(rng, [(others[bank], random_parts(rng))])
+            clip_field(cases, clip_records(rng, index, kind, 1) + tail, frame, 1)
+
+    # Both sums exactly at the maximum in every bank, then a record that adds nothing
+    for kind in ("charge", "shots"):
+        records = [value for index in banks for value in clip_records(rng, index, kind, 0)]
+        rng.shuffle(records)
+        records += [charge_record(rng, index, 0, 0) for index in banks]
+        clip_field(cases, close_field(records), frame, 0)
+
+    # The field-end record clips, charge in banks 0 and 3, shots in banks 1 and 2
+    for bank, index in enumerate(banks):
+        kind = "charge" if bank in (0, 3) else "shots"
+        head = spread_records(rng, [(others[4 + bank], random_parts(rng))])
+        head = [value & ~(1 << 47) for value in head]
+        clip_field(cases, head + clip_records(rng, index, kind, 1, field_end=True), frame, 1)
+    clip_field(cases, lone(), frame, 0)
+
+    # Empty fields, the first with its charge clipped
+    empty = clip_records(rng, others[0], "charge", 1)
+    empty = [value & ~(0xFF << 16) for value in empty]
+    clip_field(cases, close_field(empty + [charge_record(rng, banks[1], 0, 9000)]), frame, 1)
+    clip_field(cases, close_field([charge_record(rng, banks[2], 0, 7000)]), frame, 0)
+
+    # Phases: waiting end words, a clean field then a clipped one and the reverse
+    clip_field(cases, lone(1), frame, 0)
+    clip_field(cases, clip_records(rng, banks[1], "charge", 1, field_end=True), frame, 1)
+    clip_field(cases, clip_records(rng, banks[2], "shots", 1, field_end=True), frame, 1)
+    clip_field(cases, lone(1), frame, 0)
+
+    # Phases: core reset while loading and while ordering after a clip, each with a clean field after
+    for bank in (3, 0):
+        records = clip_records(rng, banks[bank], "charge" if bank else "shots", 1) + lone(4)
+        clip_field(cases, records, frame, 1)
+        clip_field(cases, lone(), frame, 0)
+
+    # Phases: ring reset while loading and while ordering after a clip, then a clean field
+    for bank in (2, 1):
+        clip_field(cases, clip_records(rng, banks[bank], "shots", 1) + lone(4), frame, 1)
+    clip_field(cases, lone(), frame, 0)
+    return cases
+
+
 CASE_SETS = [workload_cases, backpressure_cases, ties_cases, accumulate_cases, commit_cases,
              core_reset_cases, ring_reset_cases, both_resets_cases, decay_cases,
-             reset_edges_cases, full_field_cases]
+             reset_edges_cases, full_field_cases, clip_cases]
 
 # ============================================================================
 # File format
diff --git a/model/sfsched_model.py b/model/sfsched_model.py
index 2488810..02b02c5 100644
--- a/model/sfsched_model.py
+++ b/model/sfsched_model.py
@@ -126,8 +126,8 @@ def pick_word(peak, index):
     return ((peak & 0xFFFF) << 10) | (index & 0x3FF)
 
 
-def end_word(count):
-    return (1 << 31) | (count & 0x7FF)
+def end_word(count, clipped=False):
+    return (1 << 31) | (int(clipped) << 25) | (count & 0x7FF)
 
 
 # ============================================================================
@@ -136,15 +136,19 @@ def end_word(count):
 
 
 def load_field(records):
-    """Sums the records of one field; returns charge and shot sums per subfield."""
+    """Sums the records of one field; returns the sums per subfield and whether a record clipped."""
     charge = [0] * SUBFIELDS
     shots = [0] * SUBFIELDS
+    clipped = False
     for value in records:
         fields = decode_record(value)
         index = fields["index"]
-        charge[index] = min(charge[index] + fields["charge"], CHARGE_MAX)
-        shots[index] = min(shots[index] + fields["shots"], SHOTS_MAX)
-    return charge, shots
+        charge_sum = charge[index] + fields["charge"]
+        shots_sum = shots[index] + fields["shots"]
+        clipped = clipped or charge_sum > CHARGE_MAX or shots_sum > SHOTS_MAX
+        charge[index] = min(charge_sum, CHARGE_MAX)
+        shots[index] = min(shots_sum, SHOTS_MAX)
+    return charge, shots, clipped
 
 
 # ============================================================================
@@ -156,7 +160,7 @@ def decay_step(n, stamp, tshift):
     return min((n >> tshift) - (stamp >> tshift), STEP_MAX)
 
 
-def order_field(charge, shots, frame, trace=None):
+def order_field(charge, shots, frame, trace=None, clipped=False):
     """Orders one loaded field; returns the pick words and the end word."""
     decay = frame.decay
     kself = frame.kself
@@ -185,7 +189,7 @@ def order_field(charge, shots, frame, trace=None):
                 best = (peak, index)
 
         if best is None:
-            words.append(end_word(len(words)))
+            words.append(end_word(len(words), clipped))
             break
 
         peak, picked = best
@@ -219,8 +223,8 @@ def order_field(charge, shots, frame, trace=None):
 
 
 def run_field(records, frame, trace=None):
-    charge, shots = load_field(records)
-    return order_field(charge, shots, frame, trace)
+    charge, shots, clipped = load_field(records)
+    return order_field(charge, shots, frame, trace, clipped)
 
 
 # ============================================================================
@@ -230,7 +234,7 @@ def run_field(records, frame, trace=None):
 
 def describe(word):
     if word >> 31:
-        return "end   count %d" % (word & 0x7FF)
+        return "end   count %d%s" % (word & 0x7FF, ", clipped" if (word >> 25) & 1 else "")
     index = word & 0x3FF
     return "pick  y %2d x %2d peak %5d" % (index >> 5, index & 31, (word >> 10) & 0xFFFF)
 
diff --git a/tests/cases/accumulate.hex b/tests/cases/accumulate.hex
index 491e417..b135fe3 100644
--- a/tests/cases/accumulate.hex
+++ b/tests/cases/accumulate.hex
@@ -257,7 +257,7 @@ f1e1000000d9000e
 0000000003c6056d
 0000000003c4514b
 0000000003c70d6b
-000000008000000d
+000000008200000d
 // field 1: frame 0, 102 records, 7 words
 f1e1000000660007
 0000000108d5ffcd
@@ -368,7 +368,7 @@ f1e1000000660007
 0000000003c3d529
 0000000003c5d528
 0000000003c61909
-0000000080000006
+0000000082000006
 // field 2: frame 0, 12 records, 7 words
 f1e10000000c0007
 00000003832ee008
diff --git a/tests/cases/clip.hex b/tests/cases/clip.hex
new file mode 100644
index 0000000..3771e27
--- /dev/null
+++ b/tests/cases/clip.hex
@@ -0,0 +1,717 @@
+// generated by model/gen_cases.py from model/sfsched_model.py, do not edit
+// case set clip
+5f5c0001001c02ae
+// frame 0: kself 1000, tshift 2
+accbcb88ef2cffff
+6e057b588b049613
+3f034deb52265e2b
+27932c342f0336b9
+17181c971f5a2636
+0caa0fad115d13cc
+06c7079f09330a62
+03b9042f04d30602
+0242026802a20317
+017401ca01f60207
+00d000e9010d0142
+007b008f00b100b8
+004a004e005e0076
+002c0037003f0044
+0019002000240028
+000c000f00100014
+11f00f6d0e9210b7
+31db2d0913fc1323
+384d12c3132d2dbb
+0d5a120a38e26e46
+10c1385f26282e78
+0d3712ae0da00fdd
+0000a48210000c46
+// field 0: frame 0, 19 records, 3 words
+f1e1000000130003
+000061318601ffff
+000060118601ffff
+000000018601ffff
+000053918601ffff
+000000018601ffff
+00006ccd8601ffff
+000000018601ffff
+000066198601ffff
+000000018601ffff
+000015ad8601ffff
+00007e298601ffff
+00002c658601ffff
+000036c58601ffff
+000000018601ffff
+00004aed8601ffff
+0000440d8601ffff
+0000000186010010
+000000022283b0f8
+0000f91e22eecf39
+0000000000060222
+00000000003ffd86
+0000000082000002
+// field 1: frame 0, 20 records, 3 words
+f1e1000000140003
+000008ce9101ffff
+0000626a9101ffff
+000000029101ffff
+0000493e9101ffff
+000043069101ffff
+0000601a9101ffff
+000000029101ffff
+000000029101ffff
+0000000291010010
+00004cce9101ffff
+000055169101ffff
+000040fe9101ffff
+000000029101ffff
+000000029101ffff
+000000029101ffff
+000075769101ffff
+000000029101ffff
+000000002edaea13
+000026dc2e77d8c9
+000080002e2e44e1
+0000000000081c2e
+00000000003ffe91
+0000000082000002
+// field 2: frame 0, 19 records, 3 words
+f1e1000000130003
+00000fd8ba01ffff
+000007fcba01ffff
+00000000ba01ffff
+00000000ba01ffff
+00000000ba01ffff
+00004160ba01ffff
+00000fa0ba01ffff
+00002e38ba01ffff
+00003674ba01ffff
+000077d4ba01ffff
+00000000ba01ffff
+00000000ba010010
+000013c8ba01ffff
+00005a4cba01ffff
+00007d7cba01ffff
+00000000ba01ffff
+00000000ba01ffff
+00000002bce9e62d
+00008dd2bc079776
+000000000005f6bc
+00000000003ffcba
+0000000082000002
+// field 3: frame 0, 18 records, 3 words
+f1e1000000120003
+000000036901ffff
+00000abf6901ffff
+000000036901ffff
+000061836901ffff
+000076936901ffff
+000000036901ffff
+000000036901ffff
+000054f76901ffff
+000000036901ffff
+00005bd36901ffff
+0000749f6901ffff
+000046c76901ffff
+00006c6b6901ffff
+0000033f6901ffff
+0000735f6901ffff
+000000036901ffff
+00000df769010010
+0000800101111bb4
+0000000000006d01
+00000000003fff69
+0000000082000002
+// field 4: frame 0, 20 records, 3 words
+f1e1000000140003
+0000000186ff0064
+0000000186ff0064
+000000c986ff0064
+0000000186100064
+0000632986ff0064
+0000000186ff0064
+0000000186ff0064
+0000000186ff0064
+0000240986ff0064
+0000000186ff0064
+0000000186ff0064
+0000670586ff0064
+0000327586ff0064
+0000000186ff0064
+0000402986ff0064
+0000000186ff0064
+0000000186ff0064
+00000002228cc6be
+00002c2222bb61a0
+000080022205f519
+0000000000001986
+0000000000087622
+0000000082000002
+// field 5: frame 0, 20 records, 3 words
+f1e1000000140003
+000078d291100064
+0000796691ff0064
+0000000291ff0064
+0000000291ff0064
+0000000291ff0064
+0000000291ff0064
+0000386a91ff0064
+0000346a91ff0064
+000022b291ff0064
+0000059691ff0064
+0000000291ff0064
+00007efe91ff0064
+000018d691ff0064
+0000165291ff0064
+0000000291ff0064
+00004d9a91ff0064
+0000000291ff0064
+00004b682e28e78c
+00004b2c2e7bc4e7
+000080002e1f6ff9
+0000000000001a91
+000000000008702e
+0000000082000002
+// field 6: frame 0, 19 records, 3 words
+f1e1000000130003
+00004bb0baff0064
+00003c04baff0064
+00000000baff0064
+000028ecbaff0064
+00004fe8baff0064
+00000000baff0064
+000076d0baff0064
+000034e8baff0064
+00000fdcbaff0064
+00003ce4baff0064
+00000000baff0064
+00006780ba100064
+00007eacbaff0064
+00000174baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000002bc6488f5
+00008002bc4f68e0
+00000000000018ba
+000000000003c6bc
+0000000082000002
+// field 7: frame 0, 18 records, 3 words
+f1e1000000120003
+0000000369ff0064
+0000000369100064
+0000000369ff0064
+0000000369ff0064
+0000396b69ff0064
+000075a769ff0064
+0000000369ff0064
+0000000369ff0064
+0000318369ff0064
+0000000369ff0064
+00004da769ff0064
+0000000369ff0064
+0000000369ff0064
+00006c1769ff0064
+0000000369ff0064
+0000000369ff0064
+00006d2f69ff0064
+0000d80d012f2526
+0000000000001b69
+0000000000009501
+0000000082000002
+// field 8: frame 0, 72 records, 5 words
+f1e1000000480005
+000024998601ffff
+000000029101ffff
+000000029101ffff
+00000000ba01ffff
+00000000ba01ffff
+000018e98601000f
+000016836901ffff
+00007ac69101ffff
+00004f969101ffff
+000000018601ffff
+00005e2f6901ffff
+00002a08ba01ffff
+000000036901000f
+000000029101ffff
+000000036901ffff
+00000000ba01000f
+000000018601ffff
+000079d69101ffff
+000000036901ffff
+000054776901ffff
+00000000ba01ffff
+000075f69101ffff
+0000275d8601ffff
+00001f20ba01ffff
+0000274cba01ffff
+00000000ba01ffff
+00000000ba01ffff
+0000449d8601ffff
+000000036901ffff
+00000000ba01ffff
+00004154ba01ffff
+000000029101ffff
+000013629101ffff
+000000036901ffff
+00000000ba01ffff
+000000018601ffff
+000000036901ffff
+000000036901ffff
+000000036901ffff
+000004d98601ffff
+000025858601ffff
+00006fc58601ffff
+000000018601ffff
+000000029101ffff
+000000029101ffff
+000074269101000f
+0000060cba01ffff
+000000029101ffff
+00007bbf6901ffff
+000000036901ffff
+00005cd69101ffff
+000013e0ba01ffff
+00006a976901ffff
+000000029101ffff
+000000018601ffff
+000044e69101ffff
+0000255d8601ffff
+00000000ba01ffff
+00004bf4ba01ffff
+00001cfd8601ffff
+000000036901ffff
+000000036901ffff
+00004800ba01ffff
+000033498601ffff
+00007e058601ffff
+000057136901ffff
+000051869101ffff
+000000018601ffff
+0000639986000000
+0000000291000000
+00003dccba000000
+0000d30b69000000
+00000000003ffcba
+00000000003ffd86
+00000000003ffe91
+00000000003fff69
+0000000080000004
+// field 9: frame 0, 72 records, 5 words
+f1e1000000480005
+0000654291ff0064
+0000000369ff0064
+0000000291ff0064
+0000000291ff0064
+0000008b69ff0064
+0000000291ff0064
+00000000baff0064
+00004fb586ff0064
+0000000369ff0064
+00001df4baff0064
+00000ac0baff0064
+000033db69ff0064
+00001bd769ff0064
+0000055586ff0064
+00001844baff0064
+0000000291ff0064
+00000000baff0064
+000019e4baff0064
+0000000369ff0064
+0000000291ff0064
+00006e90baff0064
+00000db8baff0064
+0000350a91ff0064
+0000568d86ff0064
+00000d58ba0f0064
+0000000186ff0064
+00002a1586ff0064
+0000000186ff0064
+0000000291ff0064
+0000109cbaff0064
+000020e691ff0064
+00000a39860f0064
+0000000186ff0064
+00003db586ff0064
+000073a369ff0064
+00000000baff0064
+0000000291ff0064
+00000002910f0064
+00000000baff0064
+00002c7f69ff0064
+0000000369ff0064
+0000000186ff0064
+00002e7f69ff0064
+00000003690f0064
+0000000186ff0064
+0000701cbaff0064
+000041ba91ff0064
+00000000baff0064
+0000000291ff0064
+00000000baff0064
+0000000291ff0064
+00002d0769ff0064
+0000000369ff0064
+0000000186ff0064
+00000d3d86ff0064
+0000000369ff0064
+00002bb369ff0064
+00007324baff0064
+0000054a91ff0064
+000019b586ff0064
+0000000186ff0064
+00003e9369ff0064
+0000000186ff0064
+00006eb691ff0064
+0000066586ff0064
+000040de91ff0064
+0000000369ff0064
+00004d34baff0064
+00005ddd86000000
+0000000291000000
+00000000ba000000
+0000800369000000
+00000000000018ba
+0000000000001986
+0000000000001a91
+0000000000001b69
+0000000080000004
+// field 10: frame 0, 20 records, 3 words
+f1e1000000140003
+00002682b1e7a8f2
+0000568ab191a001
+000021e6b12490bc
+00001f258601ffff
+000000018601ffff
+000000018601ffff
+00003a458601ffff
+000000018601ffff
+00006d818601ffff
+00000e898601ffff
+000000018601ffff
+00001e7d8601ffff
+000000018601ffff
+000000018601ffff
+00006ae58601ffff
+000000018601ffff
+000072a98601ffff
+000049b18601ffff
+0000000186010010
+000080018601ffff
+00000000000766b1
+00000000003ffd86
+0000000082000002
+// field 11: frame 0, 20 records, 3 words
+f1e1000000140003
+0000000057b0f52a
+000020485759b013
+00007b0057f9ed84
+00003efa91ff0064
+0000475291ff0064
+00001b9291ff0064
+000045fe91ff0064
+0000347e91100064
+0000480691ff0064
+0000401a91ff0064
+000047f291ff0064
+0000357a91ff0064
+0000000291ff0064
+000030b291ff0064
+00000fb291ff0064
+0000497e91ff0064
+0000000291ff0064
+00005dce91ff0064
+0000150a91ff0064
+0000800291ff0064
+0000000000001a91
+00000000000a4857
+0000000082000002
+// field 12: frame 0, 18 records, 3 words
+f1e1000000120003
+00001c18fb19e16d
+000000c8baff0064
+00000000baff0064
+00002ef8baff0064
+00000000baff0064
+00000dc0baff0064
+00000000baff0064
+00002eecbaff0064
+00004758ba100064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00008000baff0064
+00000000000018ba
+00000000000384fb
+0000000082000002
+// field 13: frame 0, 20 records, 3 words
+f1e1000000140003
+000012bd7658d1ef
+0000000176d533da
+00004c657663ddd9
+000000036901ffff
+000000036901ffff
+00002edb6901ffff
+00002b1b6901ffff
+00006ba76901ffff
+00002edb6901ffff
+00001bf76901ffff
+0000363b6901ffff
+000000036901ffff
+000034c76901ffff
+0000000369010010
+000000036901ffff
+000000036901ffff
+000000036901ffff
+000037476901ffff
+000013136901ffff
+0000db1f6901ffff
+0000000000078d76
+00000000003fff69
+0000000082000002
+// field 14: frame 0, 4 records, 3 words
+f1e1000000040003
+00006cce6b44cd01
+0000441afd1c35af
+000000026b017223
+000080026b5455ab
+000000000000d6fd
+000000000006526b
+0000000080000002
+// field 15: frame 0, 18 records, 1 words
+f1e1000000120001
+000000022200ffff
+00003f522200ffff
+000000022200ffff
+000000022200ffff
+00001e5a2200ffff
+000000022200ffff
+0000000a2200ffff
+000002fe2200ffff
+000033062200ffff
+000000022200ffff
+000000022200ffff
+000076262200ffff
+00006fc62200ffff
+00003a9622000010
+000007122200ffff
+000000022200ffff
+000000022200ffff
+0000800291002328
+0000000082000000
+// field 16: frame 0, 1 records, 1 words
+f1e1000000010001
+0000d700ba001b58
+0000000080000000
+// field 17: frame 0, 2 records, 2 words
+f1e1000000020002
+0000000322411f9f
+0000a9cf221489ec
+000000000002a722
+0000000080000001
+// field 18: frame 0, 17 records, 2 words
+f1e1000000110002
+000000029101ffff
+000000029101ffff
+000000029101ffff
+000000029101ffff
+000068129101ffff
+000000029101ffff
+000000029101ffff
+0000520e9101ffff
+000049ba9101ffff
+000000029101ffff
+00006caa9101ffff
+00000d529101ffff
+000000029101ffff
+0000000291010010
+000000029101ffff
+000022a29101ffff
+000080029101ffff
+00000000003ffe91
+0000000082000001
+// field 19: frame 0, 17 records, 2 words
+f1e1000000110002
+000052dcbaff0064
+00001220baff0064
+00000000baff0064
+00000970baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000ed4baff0064
+000022e0baff0064
+00007ac4baff0064
+000040d8baff0064
+000079f4baff0064
+00007ef0baff0064
+00003270baff0064
+00000000ba100064
+000036dcbaff0064
+00008000baff0064
+00000000000018ba
+0000000082000001
+// field 20: frame 0, 1 records, 2 words
+f1e1000000010002
+0000cc91f5c43f69
+000000000000fdf5
+0000000080000001
+// field 21: frame 0, 25 records, 6 words
+f1e1000000190006
+00007dfb6901ffff
+000046a76901ffff
+000000036901ffff
+000000036901ffff
+00002d2b6901ffff
+000000036901ffff
+000000036901ffff
+000027436901ffff
+00007a9f6901ffff
+000000036901ffff
+000012e76901ffff
+000000036901ffff
+00002e0b69010010
+00000f8b6901ffff
+000067676901ffff
+000074276901ffff
+000000036901ffff
+0000016749d9b030
+00000002fbc55d99
+00005516fb7bdf7d
+00000002909d1ebc
+0000000349fe6871
+00005593493552ae
+000000032f04d1cd
+000080032f4ea1c9
+0000000000007a90
+000000000004f6fb
+000000000005af49
+000000000005cf2f
+0000000000475769
+0000000082000005
+// field 22: frame 0, 4 records, 3 words
+f1e1000000040003
+0000577bcaaa2d62
+0000197a57e1d66d
+00000003ca42fab8
+00008003ca6c5a90
+0000000000035a57
+0000000000060bca
+0000000080000002
+// field 23: frame 0, 25 records, 6 words
+f1e1000000190006
+0000000186ff0064
+0000000186ff0064
+0000570586ff0064
+0000000186ff0064
+000039fd86ff0064
+00000fb586ff0064
+000013a986ff0064
+0000000186100064
+0000000186ff0064
+0000000186ff0064
+0000000186ff0064
+0000000186ff0064
+0000000186ff0064
+0000331d86ff0064
+0000000186ff0064
+00007a1986ff0064
+00005cb586ff0064
+00003a392f36164c
+000000012fbc4ecd
+000000025ba9280d
+000062b48605cd06
+000000012f869590
+0000000056118257
+0000783e5b38f741
+0000800086937959
+0000000000001986
+0000000000020856
+000000000003e92f
+0000000000047e5b
+0000000000051886
+0000000082000005
+// field 24: frame 0, 3 records, 3 words
+f1e1000000030003
+000000030237f25c
+00007a1a507879b0
+0000800250c11509
+0000000000023a50
+000000000003cb02
+0000000080000002
+// field 25: frame 0, 23 records, 6 words
+f1e1000000170006
+00000000baff0064
+00000034baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000ba100064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+000019a8baff0064
+00000000baff0064
+00000000baff0064
+00000000baff0064
+000064c4baff0064
+00000000baff0064
+0000790cbaff0064
+0000000389335d1c
+00000002df01b391
+00000002df28b9b8
+000003c1a0201c7b
+00000000c021e696
+00008002df959f42
+00000000000018ba
+00000000000071a0
+0000000000017789
+00000000000398c0
+00000000000832df
+0000000082000005
+// field 26: frame 0, 23 records, 6 words
+f1e1000000170006
+000008f291ff0064
+0000000291ff0064
+000047c291100064
+0000000291ff0064
+0000000291ff0064
+000021ae91ff0064
+00003b1691ff0064
+0000000291ff0064
+0000310a91ff0064
+00001f3291ff0064
+0000000291ff0064
+0000000291ff0064
+0000000291ff0064
+0000297a91ff0064
+00002e7a91ff0064
+0000673a91ff0064
+00003f7691ff0064
+000000005089bf17
+000064b7b33f9cc2
+0000000174cf19b2
+00000003b3f19f5f
+000044ba65eecf9f
+0000ce7574fac5cd
+0000000000001a91
+000000000002fc50
+0000000000033e65
+0000000000037d74
+000000000004f3b3
+0000000082000005
+// field 27: frame 0, 4 records, 3 words
+f1e1000000040003
+0000473052742ebc
+00000000cbe97149
+00006e1c523e3c43
+0000a4a4cbaa400e
+000000000001a852
+000000000002c4cb
+0000000080000002
diff --git a/tests/cases/ties.hex b/tests/cases/ties.hex
index c6f872d..4fb22c1 100644
--- a/tests/cases/ties.hex
+++ b/tests/cases/ties.hex
@@ -264,7 +264,7 @@ f1e100010089000a
 0000000003fffd6a
 0000000003fffd6b
 0000000003fffd8c
-0000000080000009
+0000000082000009
 // field 2: frame 2, 16 records, 17 words
 f1e1000200100011
 00007c84d7327530
