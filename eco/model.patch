--- a/model/mauve_model.py
+++ b/model/mauve_model.py
@@ -16,10 +16,40 @@
 WINDOW = 32
 TAG_TILES = 8192
 
-ID_VALUE = 0x524D5702
+ID_VALUE = 0x524D5703
+RETRY_LIMIT_RESET = 3
 COMMAND_TAG_FILL = 0x1
 COMMAND_CNT_CLEAR = 0x2
 
+STATUS_READY = 0x01
+STATUS_TAG_VALID = 0x02
+STATUS_CORE_IN_RESET = 0x08
+
+STICKY_POISON_LIMIT = 0x1
+STICKY_PROTOCOL_ERROR = 0x2
+STICKY_DECODE_ERROR = 0x4
+
+REG_ID = 0x000
+REG_CLEAR_COLOR = 0x004
+REG_RETRY_LIMIT = 0x008
+REG_COMMAND = 0x00C
+REG_STATUS = 0x010
+REG_STICKY = 0x014
+REG_REPLAY = 0x018
+REG_CNT_POISON = 0x020
+REG_CNT_ABORT = 0x024
+REG_CNT_REPLAY = 0x028
+REG_CNT_PROTOCOL = 0x02C
+CORE_REGISTERS = (REG_COMMAND, REG_REPLAY, REG_CNT_POISON, REG_CNT_ABORT, REG_CNT_REPLAY, REG_CNT_PROTOCOL)
+LISTED_REGISTERS = (REG_ID, REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_STATUS, REG_STICKY) + CORE_REGISTERS
+
+HTRANS_IDLE = 0
+HTRANS_BUSY = 1
+HTRANS_NONSEQ = 2
+HTRANS_SEQ = 3
+RESP_OKAY = 0
+RESP_ERROR = 1
+
 STATE_CLEAR = 0
 STATE_UNCOMPRESSED = 5
 WIDTHS = (0, 2, 4, 8)
@@ -294,14 +324,28 @@
     protocol: int = 0
     poison_limit: bool = False
     protocol_error: bool = False
+    decode_error: bool = False
+
+
+@dataclass
+class Response:
+    resp: int
+    rdata: int = 0
+
+    def data_phase(self):
+        """(hreadyout, hresp, hrdata) of each data-phase cycle, mirror waits left out."""
+        if self.resp == RESP_ERROR:
+            return [(0, 1, 0), (1, 1, 0)]
+        return [(1, 0, self.rdata)]
 
 
 class RmwModel:
     """Jobs applied in sequence order, as seen at the ports."""
 
-    def __init__(self, clear_color=0, retry_limit=3):
+    def __init__(self, clear_color=0, retry_limit=RETRY_LIMIT_RESET):
         self.clear_color = clear_color
         self.retry_limit = retry_limit
+        self.tag_valid = False
         self.tags = TagStore()
         self.array = {}
         self.tile_poison = {}
@@ -310,6 +354,7 @@
 
     def fill(self):
         self.tags.fill()
+        self.tag_valid = True
 
     def command(self, value, core_in_reset=False):
         """COMMAND write. Returns False for the ERROR response during a core reset, which drops both bits."""
@@ -332,6 +377,20 @@
         """The counters restart from zero. The tag store and STICKY keep their contents."""
         self.clear_counters()
 
+    def fabric_reset(self):
+        """Fabric registers, STICKY and TAG_VALID to reset. Counters and the tag store are kept.
+
+        hresetn in either cycle of an ERROR acts after that transfer's
+        access() call. A transfer whose address phase ends at the reset edge
+        is never accepted, so it has no call at all.
+        """
+        self.clear_color = 0
+        self.retry_limit = RETRY_LIMIT_RESET
+        self.tag_valid = False
+        self.counters.poison_limit = False
+        self.counters.protocol_error = False
+        self.counters.decode_error = False
+
     def stored_line(self, tile):
         return self.array.get(tile, 0)
 
@@ -405,6 +464,84 @@
         self.counters.replay = _saturate(self.counters.replay + len(resent))
         return [self.sends[number] for number in resent]
 
+    # Register block
+
+    def access(self, haddr, write=False, wdata=0, htrans=HTRANS_NONSEQ, core_in_reset=False):
+        """One AHB-Lite transfer, called in bus order. Returns its Response.
+
+        core_in_reset is STATUS.CORE_IN_RESET as the transfer is sampled.
+        Core-side registers read the core's own values, as they are once the
+        mirror has caught up.
+        """
+        if htrans not in (HTRANS_NONSEQ, HTRANS_SEQ):
+            return Response(RESP_OKAY)
+        offset = haddr & 0xFFC
+
+        # Unlisted offset
+        if offset not in LISTED_REGISTERS:
+            self.counters.decode_error = True
+            return Response(RESP_ERROR)
+
+        # Core-side register in core reset
+        if core_in_reset and offset in CORE_REGISTERS:
+            return Response(RESP_ERROR)
+
+        if write:
+            self._write_register(offset, wdata & 0xFFFFFFFF)
+            return Response(RESP_OKAY)
+        return Response(RESP_OKAY, self._read_register(offset, core_in_reset))
+
+    def clear_sticky(self, value):
+        """STICKY write, a 1 clears its bit. An event in the same cycle is applied after this call, so it wins.
+
+        For DECODE_ERROR that event is an unlisted transfer back to back
+        after the write, which is the next access() call.
+        """
+        if value & STICKY_POISON_LIMIT:
+            self.counters.poison_limit = False
+        if value & STICKY_PROTOCOL_ERROR:
+            self.counters.protocol_error = False
+        if value & STICKY_DECODE_ERROR:
+            self.counters.decode_error = False
+
+    def sticky(self):
+        counters = self.counters
+        return ((STICKY_POISON_LIMIT if counters.poison_limit else 0)
+                | (STICKY_PROTOCOL_ERROR if counters.protocol_error else 0)
+                | (STICKY_DECODE_ERROR if counters.decode_error else 0))
+
+    def _read_register(self, offset, core_in_reset):
+        # Commands act at once and faults resolve inside job(), so the busy bits and REPLAY read 0 between calls
+        status = STATUS_TAG_VALID if self.tag_valid else 0
+        if core_in_reset:
+            status |= STATUS_CORE_IN_RESET
+        elif self.tag_valid:
+            status |= STATUS_READY
+        values = {
+            REG_ID: ID_VALUE,
+            REG_CLEAR_COLOR: self.clear_color,
+            REG_RETRY_LIMIT: self.retry_limit,
+            REG_COMMAND: 0,
+            REG_STATUS: status,
+            REG_STICKY: self.sticky(),
+            REG_REPLAY: 0,
+            REG_CNT_POISON: self.counters.poison,
+            REG_CNT_ABORT: self.counters.abort,
+            REG_CNT_REPLAY: self.counters.replay,
+            REG_CNT_PROTOCOL: self.counters.protocol,
+        }
+        return values[offset]
+
+    def _write_register(self, offset, value):
+        if offset == REG_CLEAR_COLOR:
+            self.clear_color = value
+        elif offset == REG_RETRY_LIMIT:
+            self.retry_limit = value & 0xF
+        elif offset == REG_COMMAND:
+            self.command(value)
+        elif offset == REG_STICKY:
+            self.clear_sticky(value)
+
     def _protocol(self):
         self.counters.protocol = _saturate(self.counters.protocol + 1)
         self.counters.protocol_error = True
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -272,7 +272,7 @@
 # Counter clear
 
 def counted_model():
-    """A model with every counter above zero and both STICKY bits set."""
+    """A model with every counter above zero and STICKY bits 0 and 1 set."""
     model = m.RmwModel(retry_limit=0)
     model.job(5, 0, *full_write(constant_tile(0x01020304)))
     model.job(5, 1, *NO_WRITE, returns=(True,))
@@ -335,10 +335,6 @@
     assert model.tags.read(5) == m.STATE_UNCOMPRESSED
 
 
-def test_revision_2_id():
-    assert m.ID_VALUE == 0x524D5702
-
-
 def test_forwarding_window():
     assert m.forwards(100, None, True)
     assert m.forwards(100, 76, False)
@@ -353,6 +349,204 @@
     assert not m.reread_slot_ok(40, [], [47])
 
 
+# Register block
+
+UNLISTED = (0x01C, 0x030, 0x034, 0x100, 0x800, 0xFFC)
+OKAY_CYCLE = (1, 0)
+ERROR_CYCLES = [(0, 1, 0), (1, 1, 0)]
+
+
+def read(model, haddr, **options):
+    response = model.access(haddr, **options)
+    assert response.resp == m.RESP_OKAY
+    assert len(response.data_phase()) == 1
+    return response.rdata
+
+
+def write(model, haddr, value, **options):
+    return model.access(haddr, write=True, wdata=value, **options)
+
+
+def listed_values(model):
+    return {offset: read(model, offset) for offset in m.LISTED_REGISTERS}
+
+
+def test_revision_3_id():
+    assert m.ID_VALUE == 0x524D5703
+    response = m.RmwModel().access(m.REG_ID)
+    assert response.data_phase() == [OKAY_CYCLE + (0x524D5703,)]
+
+
+def test_listed_registers_read_and_write():
+    model = m.RmwModel()
+    assert read(model, m.REG_RETRY_LIMIT) == m.RETRY_LIMIT_RESET
+    assert write(model, m.REG_CLEAR_COLOR, 0xAABBCCDD).resp == m.RESP_OKAY
+    assert write(model, m.REG_RETRY_LIMIT, 0xFFFFFFF7).resp == m.RESP_OKAY
+    assert read(model, m.REG_CLEAR_COLOR) == 0xAABBCCDD
+    assert read(model, m.REG_RETRY_LIMIT) == 7
+    assert model.retry_limit == 7
+    assert read(model, m.REG_COMMAND) == 0
+
+    # Byte address bits are ignored
+    assert read(model, m.REG_ID | 3) == m.ID_VALUE
+    assert read(model, m.REG_CLEAR_COLOR | 2) == 0xAABBCCDD
+
+
+def test_read_only_writes_are_ignored_with_okay():
+    read_only = (m.REG_ID, m.REG_STATUS, m.REG_REPLAY, m.REG_CNT_POISON, m.REG_CNT_ABORT, m.REG_CNT_REPLAY,
+                 m.REG_CNT_PROTOCOL)
+    model = counted_model()
+    before = listed_values(model)
+    for offset in read_only:
+        response = write(model, offset, 0xFFFFFFFF)
+        assert response.data_phase() == [OKAY_CYCLE + (0,)]
+    assert listed_values(model) == before
+    assert not model.counters.decode_error
+
+
+def test_status_reports_fill_and_core_reset():
+    model = m.RmwModel()
+    assert read(model, m.REG_STATUS) == 0
+    write(model, m.REG_COMMAND, m.COMMAND_TAG_FILL)
+    assert read(model, m.REG_STATUS) == m.STATUS_READY | m.STATUS_TAG_VALID
+    assert read(model, m.REG_STATUS, core_in_reset=True) == m.STATUS_TAG_VALID | m.STATUS_CORE_IN_RESET
+    model.fabric_reset()
+    assert read(model, m.REG_STATUS) == 0
+
+
+def test_unlisted_read_gets_two_cycle_error():
+    for offset in UNLISTED:
+        for low_bits in (0, 1, 3):
+            model = m.RmwModel()
+            response = model.access(offset | low_bits)
+            assert response.resp == m.RESP_ERROR
+            assert response.data_phase() == ERROR_CYCLES
+
+
+def test_unlisted_write_gets_error_and_has_no_effect():
+    model = counted_model()
+    write(model, m.REG_CLEAR_COLOR, 0x12345678)
+    before = listed_values(model)
+    for offset in UNLISTED:
+        response = write(model, offset, 0xFFFFFFFF)
+        assert response.data_phase() == ERROR_CYCLES
+    after = listed_values(model)
+    assert after.pop(m.REG_STICKY) == before.pop(m.REG_STICKY) | m.STICKY_DECODE_ERROR
+    assert after == before
+    assert model.tags.read(5) == m.STATE_UNCOMPRESSED
+
+
+def test_idle_and_busy_stay_okay_without_effect():
+    model = m.RmwModel()
+    for htrans in (m.HTRANS_IDLE, m.HTRANS_BUSY):
+        for offset in UNLISTED + (m.REG_CLEAR_COLOR, m.REG_STICKY):
+            response = write(model, offset, 0xFFFFFFFF, htrans=htrans)
+            assert response.data_phase() == [OKAY_CYCLE + (0,)]
+            assert model.access(offset, htrans=htrans).resp == m.RESP_OKAY
+    assert read(model, m.REG_CLEAR_COLOR) == 0
+    assert read(model, m.REG_STICKY) == 0
+
+
+def test_seq_transfer_gets_error_too():
+    model = m.RmwModel()
+    assert model.access(0x01C, htrans=m.HTRANS_SEQ).resp == m.RESP_ERROR
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+
+
+def test_decode_error_sets_sticky_bit_2():
+    model = m.RmwModel()
+    assert read(model, m.REG_STICKY) == 0
+    model.access(0x030)
+
+    # A STICKY read sampled in the ERROR's second cycle sees the bit
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+    assert not (model.counters.poison_limit or model.counters.protocol_error)
+
+
+def test_decode_error_write_one_to_clear():
+    model = m.RmwModel()
+    model.access(0x01C)
+    write(model, m.REG_STICKY, 0)
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+    write(model, m.REG_STICKY, m.STICKY_POISON_LIMIT | m.STICKY_PROTOCOL_ERROR)
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
+    assert read(model, m.REG_STICKY) == 0
+
+
+def test_decode_error_wins_over_a_clear_in_the_same_cycle():
+    model = counted_model()
+    model.access(0x01C)
+    assert read(model, m.REG_STICKY) == 0x7
+
+    # Unlisted transfer back to back after the STICKY write
+    write(model, m.REG_STICKY, 0x7)
+    model.access(0x040)
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+
+
+def test_clear_after_the_error_clears():
+    model = m.RmwModel()
+    model.access(0x040)
+    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
+    assert read(model, m.REG_STICKY) == 0
+
+
+def test_errors_back_to_back():
+    model = m.RmwModel()
+    assert model.access(0x01C).resp == m.RESP_ERROR
+    assert write(model, 0x030, 1).resp == m.RESP_ERROR
+    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
+    assert write(model, m.REG_COMMAND, m.COMMAND_CNT_CLEAR, core_in_reset=True).resp == m.RESP_ERROR
+    assert model.access(0x100, core_in_reset=True).resp == m.RESP_ERROR
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+
+
+def test_decode_error_during_core_reset():
+    model = counted_model()
+    response = model.access(0x01C, core_in_reset=True)
+    assert response.data_phase() == ERROR_CYCLES
+    assert read(model, m.REG_STICKY, core_in_reset=True) == 0x7
+    assert read(model, m.REG_ID, core_in_reset=True) == m.ID_VALUE
+
+
+def test_core_side_error_does_not_set_decode_error():
+    model = counted_model()
+    for offset in m.CORE_REGISTERS:
+        assert model.access(offset, core_in_reset=True).data_phase() == ERROR_CYCLES
+        assert write(model, offset, 0x3, core_in_reset=True).data_phase() == ERROR_CYCLES
+    assert model.counters.poison == 1
+    assert model.tags.read(5) == m.STATE_UNCOMPRESSED
+    assert read(model, m.REG_STICKY) == m.STICKY_POISON_LIMIT | m.STICKY_PROTOCOL_ERROR
+
+
+def test_decode_error_kept_through_core_reset_and_counter_clear():
+    model = m.RmwModel()
+    model.access(0x01C)
+    model.core_reset()
+    write(model, m.REG_COMMAND, m.COMMAND_CNT_CLEAR)
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+
+
+def test_fabric_reset_clears_decode_error():
+    model = counted_model()
+    write(model, m.REG_CLEAR_COLOR, 0x55555555)
+    write(model, m.REG_RETRY_LIMIT, 9)
+
+    # hresetn in either ERROR cycle acts after the transfer
+    model.access(0x01C)
+    model.fabric_reset()
+    assert read(model, m.REG_STICKY) == 0
+    assert read(model, m.REG_CLEAR_COLOR) == 0
+    assert read(model, m.REG_RETRY_LIMIT) == m.RETRY_LIMIT_RESET
+    assert read(model, m.REG_CNT_POISON) == 1
+    assert model.tags.read(5) == m.STATE_UNCOMPRESSED
+
+    # First transfer after the reset is handled normally
+    assert model.access(0x01C).data_phase() == ERROR_CYCLES
+    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
+
+
 # Committed codec vectors
 
 def test_codec_vectors_match_model():
