--- a/model/make_engine_cases.py
+++ b/model/make_engine_cases.py
@@ -883,6 +883,140 @@
     return chunks, parts, met
 
 
+def dead_zone_blocks(sequence, rng):
+    """Blocks of magnitude-one levels around the dead zone's edges: at scan positions 0, 1, 2 and 61 to 63,
+    blocks of nothing else, long stretches that merge past 31, and lone levels far out."""
+    for picture in sequence.pictures:
+        for slice_ in picture.slices:
+            for macroblock in slice_.macroblocks:
+                intra = "I" in macroblock.kind
+                for number, block in enumerate(macroblock.blocks):
+                    sign = lambda: rng.choice((1, -1))
+                    shape = (number + rng.randint(0, 5)) % 6
+                    if shape == 0:
+                        block.coefficients = [(0, sign()), (0, sign()), (0, sign()), (0, 4 * sign()), (1, sign())]
+                    elif shape == 1:
+                        block.coefficients = [(0, 5 * sign()), (60 - int(intra), sign()), (0, sign()), (0, sign())]
+                    elif shape == 2:
+                        block.coefficients = [(rng.randint(0, 3), sign()), (rng.randint(2, 12), sign()),
+                                              (rng.randint(0, 20), sign())]
+                    elif shape == 3:
+                        length = rng.randint(34, 44)
+                        block.coefficients = ([(0, 7 * sign())] + [(0, sign()) for _ in range(length)]
+                                              + [(rng.randint(0, 1), 3 * sign())])
+                    elif shape == 4:
+                        block.coefficients = [(rng.randint(33, 50), sign())]
+                    elif intra:
+                        block.coefficients = [(0, sign()) for _ in range(rng.randint(1, 8))]
+
+
+def dead_zone_levels(blocks, intra_flags, start):
+    """Levels of the blocks as the dead zone leaves them when every level is kept, as (run, level) lists."""
+    result = []
+    for coefficients, intra in zip(blocks, intra_flags):
+        position = 1 if intra else 0
+        merged = 0
+        last = None
+        levels = []
+        for run, level in coefficients:
+            position += run
+            last = (position, level)
+            if start and position >= start and abs(level) == 1:
+                merged += run + 1
+            else:
+                levels.append((run + merged, level))
+                merged = 0
+            position += 1
+        if not intra and not levels:
+            levels.append((last[0], -1 if last[1] < 0 else 1))
+        result.append(levels)
+    return result
+
+
+def with_dead_zone(chunks, program, starts, others):
+    """Give a program's slice start chunks the dead zone starts in turn, and its other chunks the values of others."""
+    result = []
+    slices = 0
+    for header, payload in chunks:
+        if header >> 28 != 8 and (header >> 24) & 15 == program:
+            if header >> 28 == 1:
+                value = starts[slices % len(starts)]
+                slices += 1
+            else:
+                value = others[len(result) % len(others)]
+            header = (header & ~(63 << 9)) | (value << 9)
+        result.append((header, payload))
+    return result
+
+
+def case_dead_zone():
+    rng = random.Random(1111)
+    settings = (
+        (1, 1, 255, {}),
+        (2, 2, 255, {"alternate_scan": 1}),
+        (3, 63, 255, {"intra_vlc_format": 1}),
+        (4, 0, 255, {}),
+        (5, 20, 0, {"quantiser_scale_codes": (2, 10)}),
+        (6, 0, 255, {}),
+    )
+    programs = []
+    sequences = {}
+    for number, start, ratio, options in settings:
+        options = dict({"quantiser_scale_codes": (4, 12), "matrices": "default"}, **options)
+        sequence = video.build_sequence(
+            110 + number, width=6, height=2, pictures=("I", "P", "B", "P"), intra=0.2, quant=0.0, **options)
+        dead_zone_blocks(sequence, rng)
+        sequences[number] = (sequence, start)
+        regions = video.write_regions(sequence)
+        stream = b"".join(data for _, _, data in regions)
+        programs.append(Program(number, config_word(ratio, reserved=start), packets(
+            stream, rng, smallest=30, pes_at=picture_offsets(regions), pcr_every=3)))
+
+    # program 6 takes a new start at each slice, and its other chunks carry starts that must not apply
+    chunks = table_chunks() + stream_chunks(programs, rng)
+    return with_dead_zone(chunks, 6, (1, 63, 0, 2, 40), (0, 17, 1, 63)), sequences
+
+
+def check_dead_zone(engine, sequences):
+    """Programs that keep every level must give the levels that the dead zone alone leaves."""
+    seen = {"zeroed at the start": 0, "kept before the start": 0, "emptied non-intra": 0, "merged past 31": 0,
+            "intra left with DC": 0}
+    for program, (sequence, start) in sequences.items():
+        if program in (5, 6):
+            continue
+        macroblocks = [macroblock for picture in sequence.pictures for slice_ in picture.slices
+                       for macroblock in slice_.macroblocks]
+        traced = [blocks for number, trace in engine.traces if number == program for _, blocks in trace]
+        expected = []
+        for macroblock in macroblocks:
+            intra = "I" in macroblock.kind
+            blocks = [block.coefficients for block in macroblock.blocks]
+            expected.append(dead_zone_levels(blocks, [intra] * len(blocks), start))
+            for coefficients, levels in zip(blocks, expected[-1]):
+                position = 1 if intra else 0
+                for run, level in coefficients:
+                    position += run
+                    if start and abs(level) == 1 and position == start:
+                        seen["zeroed at the start"] += 1
+                    if start and abs(level) == 1 and position == start - 1:
+                        seen["kept before the start"] += 1
+                    position += 1
+                if start and any(run > 31 for run, _ in levels):
+                    seen["merged past 31"] += 1
+                if start and not intra and all(abs(level) == 1 for _, level in coefficients) \
+                        and all(sum(run + 1 for run, _ in coefficients[:index + 1]) - 1 >= start
+                                for index in range(len(coefficients))):
+                    seen["emptied non-intra"] += 1
+                if start and intra and coefficients and not levels:
+                    seen["intra left with DC"] += 1
+        if expected != traced:
+            raise ValueError("program %d: the engine model's levels differ from the dead zone's" % program)
+    for name, count in seen.items():
+        if not count:
+            raise ValueError("engine_dead_zone: no block with a level %s" % name)
+    return seen
+
+
 def main():
     total = 0
     cases = [
@@ -906,6 +1040,12 @@
             name, words, len(engine.ring), len(engine.messages)))
     print("engine_switch_points: %d parts, switches at %d places and %d code outcomes" % (
         len(parts), len({need for need in met if need[0] == "place"}), len({need for need in met if need[0] != "place"})))
+    chunks, sequences = case_dead_zone()
+    words, engine = write_case("dead_zone", chunks)
+    seen = check_dead_zone(engine, sequences)
+    total += words
+    print("engine_dead_zone: %d chunk port words, %d ring words, %d messages; %s" % (
+        words, len(engine.ring), len(engine.messages), ", ".join("%s %d" % item for item in seen.items())))
     print("total %d chunk port words" % total)
 
 
