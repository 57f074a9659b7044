--- a/model/jet_model.py
+++ b/model/jet_model.py
@@ -36,6 +36,9 @@
 READ_TO_HEADER = 2
 WORD_BITS = 64
 WORD_MASK = (1 << WORD_BITS) - 1
+HEADER_FIELDS = 0x1FF
+PARITY_BIT = 9
+HEADER_PARITY_BIT = 15
 COUNTER_MASK = 0xFFFF
 
 COUNTER_ADDRESSES = {
@@ -574,14 +577,26 @@
             data = 0
         else:
             data = self.capture[entry.crossing]
-        header = entry.crossing | (int(entry.stale) << 8)
-        words = [header] + [(data >> (WORD_BITS * index)) & WORD_MASK for index in range(PACKET_WORDS - 1)]
-        return Packet(entry.crossing, entry.stale, tuple(words))
+        words = [(data >> (WORD_BITS * index)) & WORD_MASK for index in range(PACKET_WORDS - 1)]
+        return Packet(entry.crossing, entry.stale, (header_word(entry.crossing, entry.stale, words),) + tuple(words))
 
     def counter_registers(self):
         return {COUNTER_ADDRESSES[name]: value for name, value in self.counters.items()}
 
 
+# readout header, with the even parity of each data word as sent and of the header fields
+
+def parity(value):
+    return bin(value).count("1") & 1
+
+
+def header_word(crossing, stale, words):
+    header = (crossing & 0xFF) | (int(stale) << 8)
+    for index, word in enumerate(words):
+        header |= parity(word) << (PARITY_BIT + index)
+    return header | (parity(header & HEADER_FIELDS) << HEADER_PARITY_BIT)
+
+
 # single tile as tile (r, 3), east list tied empty and valid
 
 @dataclass
--- a/model/test_jet_model.py
+++ b/model/test_jet_model.py
@@ -404,6 +404,23 @@
     return run(model, [m.ArrayInputs(ro_ready=ro_ready) for _ in range(count)])
 
 
+def xor_bits(value, width):
+    result = 0
+    for bit in range(width):
+        result ^= (value >> bit) & 1
+    return result
+
+
+def header(crossing, stale, words=(0,) * 6):
+    fields = crossing | (int(stale) << 8)
+    parity = sum(xor_bits(word, 64) << (9 + k) for k, word in enumerate(words))
+    return fields | parity | (xor_bits(fields, 9) << 15)
+
+
+def data_words(data):
+    return tuple((data >> (64 * k)) & m.WORD_MASK for k in range(6))
+
+
 def test_missing_crossings_are_declared_every_25_cycles():
     model = m.JetArrayModel()
     run(model, idle(1) + stream_inputs({}, 41) + idle(2) + stream_inputs({}, 42))
@@ -444,8 +461,8 @@
     settle(model, 30)
     expected = m.evaluate_crossing(m.columns_from_towers(SINGLE), DEFAULT, 60).cand_data
     assert [(p.crossing, p.stale) for p in model.packets] == [(60, True), (61, True), (60, False)]
-    assert model.packets[0].words == (60 | 0x100,) + (0,) * 6
-    assert model.packets[2].words[0] == 60
+    assert model.packets[0].words == (header(60, True),) + (0,) * 6
+    assert model.packets[2].words[0] == header(60, False, model.packets[2].words[1:])
     assert model.packets[2].words[1:] == tuple((expected >> (64 * k)) & m.WORD_MASK for k in range(6))
     assert model.counters["CNT_STALE"] == 2
     assert model.counters["CNT_ACCEPTS"] == 3
@@ -473,7 +490,7 @@
     assert model.flags[30]
     run(model, [accept(30)])
     settle(model, 20)
-    assert [p.words for p in model.packets] == [(30 | 0x100,) + (0,) * 6, (30,) + (0,) * 6]
+    assert [p.words for p in model.packets] == [(header(30, True),) + (0,) * 6, (header(30, False),) + (0,) * 6]
     assert model.counters["CNT_STALE"] == 1
 
 
@@ -497,8 +514,8 @@
     assert [(p.crossing, p.stale) for p in model.packets] == [(1, True), (2, False)]
     lap_one = m.evaluate_crossing(m.columns_from_towers({(6, 2): (200, 400)}), DEFAULT, 2).cand_data
     assert lap_one != 0
-    assert model.packets[0].words == (0x101,) + (0,) * 6
-    assert model.packets[1].words[0] == 2
+    assert model.packets[0].words == (header(1, True),) + (0,) * 6
+    assert model.packets[1].words[0] == header(2, False, model.packets[1].words[1:])
     assert model.packets[1].words[1:] == tuple((lap_one >> (64 * k)) & m.WORD_MASK for k in range(6))
     assert model.counters["CNT_CROSSINGS"] == 257
     assert model.counters["CNT_MISSING"] == 2
@@ -535,7 +552,7 @@
 
 def expected_words(crossing):
     data = m.evaluate_crossing(m.columns_from_towers({(6, 3 * crossing): (200, 400)}), DEFAULT, crossing).cand_data
-    return [(crossing, 0)] + [((data >> (64 * k)) & m.WORD_MASK, int(k == 5)) for k in range(6)]
+    return [(header(crossing, False, data_words(data)), 0)] + [(word, int(k == 5)) for k, word in enumerate(data_words(data))]
 
 
 def test_queue_full_drops_accepts():
@@ -607,6 +624,110 @@
     assert [p.crossing for p in model.packets] == [0, 1]
 
 
+# header parity
+
+@pytest.mark.parametrize("index", range(6))
+@pytest.mark.parametrize("weight", [0, 1, 2, 31, 63, 64])
+def test_parity_bit_follows_the_weight_of_its_word(index, weight):
+    rng = random.Random(64 * index + weight)
+    words = [0] * 6
+    for bit in rng.sample(range(64), weight):
+        words[index] |= 1 << bit
+    assert m.header_word(0x05, False, words) == 0x05 | ((weight & 1) << (9 + index))
+
+
+def test_parity_bits_of_all_words():
+    odd = [1 << (11 * k) for k in range(6)]
+    even = [3 << (11 * k) for k in range(6)]
+    mixed = [odd[k] if k % 2 else even[k] for k in range(6)]
+    assert m.header_word(0x03, False, odd) == 0x03 | (0x3F << 9)
+    assert m.header_word(0x03, False, even) == 0x03
+    assert m.header_word(0x03, False, mixed) == 0x03 | (0x2A << 9)
+    assert m.header_word(0x03, False, [m.WORD_MASK] * 6) == 0x03
+
+
+# bit 15 covers the crossing number and the stale bit, never the data parity bits
+@pytest.mark.parametrize("crossing, stale, bit", [
+    (0x00, False, 0), (0x01, False, 1), (0x03, False, 0), (0x7F, False, 1), (0xFF, False, 0),
+    (0x00, True, 1), (0x80, True, 0), (0xFE, True, 0), (0xFF, True, 1),
+])
+def test_header_parity_bit(crossing, stale, bit):
+    for words in ([0] * 6, [1] * 6, [1, 0, 0, 0, 0, 0]):
+        fields = crossing | (int(stale) << 8)
+        parity = sum((word & 1) << (9 + k) for k, word in enumerate(words))
+        assert m.header_word(crossing, stale, words) == fields | parity | (bit << 15)
+
+
+def test_fresh_packets_carry_the_parity_of_the_words_sent():
+    rng = random.Random(7)
+    config = m.Config(f=0xC0, g=0xC0, threshold=0x20)
+    model = m.JetArrayModel(config)
+    count = 12
+    for number in range(count):
+        run(model, idle(1) + stream_inputs(random_clusters(rng, 60), 0x40 + number) + idle(2))
+    settle(model, 50)
+    inputs = [given for number in range(count) for given in [accept(0x40 + number)] + idle(6)] + idle(30)
+    outputs = run(model, inputs)
+    words = taken_words(outputs, inputs)
+    assert len(words) == 7 * count
+    seen = set()
+    for first in range(0, len(words), 7):
+        sent = tuple(word for word, _ in words[first + 1:first + 7])
+        assert words[first][0] == header(0x40 + first // 7, False, sent)
+        seen |= {(k, xor_bits(word, 64)) for k, word in enumerate(sent)}
+        seen.add(("header", xor_bits(words[first][0], 9)))
+    assert seen == {(k, value) for k in range(6) for value in (0, 1)} | {("header", 0), ("header", 1)}
+
+
+def test_stale_packets_send_no_data_parity():
+    model = m.JetArrayModel()
+    written_crossings(model, 4)
+
+    # crossing 2 starts again while its accept waits behind a held packet, crossing 9 was never written
+    run(model, [accept(1, 0), accept(2, 0)] + [m.ArrayInputs(ro_ready=0)] * 3 + stream_inputs({}, 2)[:3]
+        + [accept(9, 0)])
+    settle(model, 40)
+    assert model.capture[2] != 0
+    assert [(p.crossing, p.stale) for p in model.packets] == [(1, False), (2, True), (9, True)]
+    assert model.packets[1].words == (header(2, True),) + (0,) * 6
+    assert model.packets[2].words == (header(9, True),) + (0,) * 6
+    assert model.packets[1].words[0] >> 9 == 0 and model.packets[2].words[0] >> 9 == 0x40
+
+
+# ro_ready is 0 while the next entry is read, and crossing 2 is written again inside the stall
+@pytest.mark.parametrize("word", [5, 6])
+@pytest.mark.parametrize("delay", [1, 2, 3])
+def test_capture_write_inside_a_stall_keeps_the_words_read(word, delay):
+    rng = random.Random(10 * word + delay)
+    config = m.Config(f=0xC0, g=0xC0, threshold=0x20)
+    model = m.JetArrayModel(config)
+    first = random_clusters(rng, 60)
+    second = random_clusters(rng, 60)
+    streams = (idle(1) + stream_inputs(random_clusters(rng, 60), 1) + idle(3) + stream_inputs(first, 2) + idle(3)
+               + stream_inputs(second, 2))
+    rewrite = 1 + 25 + 25 + m.CANDIDATE_DELAY
+    read = rewrite - delay
+    stall = range(read, rewrite + 1) if word == 5 else range(read + 1, rewrite + 1)
+    inputs = streams + idle(read - 9 - len(streams)) + [accept(1), accept(2)] + idle(60)
+    for cycle in stall:
+        inputs[cycle] = m.ArrayInputs(ro_ready=0)
+
+    outputs = []
+    read_cycle = None
+    for cycle, given in enumerate(inputs):
+        outputs.append(model.step(given))
+        if read_cycle is None and model.fetched is not None and model.fetched.crossing == 2:
+            read_cycle = cycle
+    assert read_cycle == read
+    assert valid_cycles(outputs)[2][:2] == (rewrite, 2)
+    expected = m.evaluate_crossing(m.columns_from_towers(first), config, 2).cand_data
+    assert model.capture[2] != expected
+    packet = model.packets[1]
+    assert (packet.crossing, packet.stale, packet.words[1:]) == (2, False, data_words(expected))
+    assert packet.words[0] == header(2, False, data_words(expected))
+    assert header_cycles(outputs, inputs)[1] > rewrite
+
+
 # single tile
 
 def tile_stream(towers, row, crossing, halo_lag=1):
