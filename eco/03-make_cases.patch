--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -697,7 +697,40 @@
     return case
 
 
+def dead_zone_stream(seed, rng, **options):
+    from make_engine_cases import dead_zone_blocks
+    sequence = build_sequence(seed, width=6, height=2, pictures=('I', 'P', 'B', 'P'), intra=0.2, quant=0.0,
+                              **options)
+    dead_zone_blocks(sequence, rng)
+    return write_elementary_stream(sequence)
+
+
+def dead_zone():
+    # each program has its own dead zone start in CONFIG bits 14:9, and program 3 has none
+    case = Case('dead_zone', 12)
+    case.code_tables(runs=6, levels=4)
+    case.program(0, 0x0100, 0, config_word(255) | 1 << 9)
+    case.program(1, 0x0110, 0, config_word(120) | 63 << 9)
+    case.program(2, 0x0200, 1, config_word(60) | 20 << 9)
+    case.program(3, 0x0210, 1, config_word(255))
+    case.reads += [REGISTER_CONFIG, REGISTER_CONFIG + 1, REGISTER_CONFIG + 2]
+    streams = (
+        (0x0100, dead_zone_stream(121, case.rng, quantiser_scale_codes=(4, 12), matrices='default')),
+        (0x0110, dead_zone_stream(122, case.rng, intra_vlc_format=1, matrices='sequence')),
+        (0x0200, dead_zone_stream(123, case.rng, alternate_scan=1, quantiser_scale_codes=(2, 10))),
+        (0x0210, dead_zone_stream(124, case.rng, quantiser_scale_codes=(4, 12), matrices='default')),
+    )
+    sources = [ts.Source(ts.video_packets(es, pid, case.rng, 2), 1.0) for pid, es in streams]
+    sources_a = sources[:2] + [ts.AudioSource(0x0101, 0.1, case.rng, pcr=True), ts.NullSource(1.2)]
+    sources_b = sources[2:] + [ts.NullSource(1.4)]
+    case.lines[0] = ts.write_lines(ts.interleave(sources_a), pcr_origin=19 << 28)
+    case.lines[1] = ts.write_lines(ts.interleave(sources_b), pcr_origin=20 << 28)
+    case.end_reads(REGISTER_IRQ_STATUS, REGISTER_DROP_COUNT_A, REGISTER_DROP_COUNT_B)
+    return case
+
+
 BUILDERS = [basic, workload, beyond_design_point, faults, soft_reset, input_stop, toggle, full_destination]
+BUILDERS += [dead_zone]
 BUILDERS += __import__('review_cases').BUILDERS
 BUILDERS += __import__('directed_cases').BUILDERS
 BUILDERS += __import__('stream_cases').BUILDERS
