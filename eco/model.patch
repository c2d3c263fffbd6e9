--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -19,16 +19,17 @@
 OPCODE_READ_COEFFICIENT = 3
 OPCODE_RESTART          = 4
 
-LAMBDA        = 0x00
-INV_LAMBDA    = 0x01
-P0_MANT       = 0x02
-P0_EXP        = 0x03
-SHIFTS        = 0x04
-ENABLE        = 0x05
-STATUS        = 0x08
-UPDATE_CYCLES = 0x09
-PASS_COUNT    = 0x0A
-EXPONENT      = 0x10
+LAMBDA            = 0x00
+INV_LAMBDA        = 0x01
+P0_MANT           = 0x02
+P0_EXP            = 0x03
+SHIFTS            = 0x04
+ENABLE            = 0x05
+STATUS            = 0x08
+UPDATE_CYCLES     = 0x09
+PASS_COUNT        = 0x0A
+INDEFINITE_CHAINS = 0x0B
+EXPONENT          = 0x10
 
 # address: (name, writable mask, reset value)
 CONFIG_REGISTERS = {
@@ -48,6 +49,7 @@
 INDEFINITE   = 1 << 5
 
 STATUS_BITS = 0x3F
+CHAIN_BITS  = 0xFF
 
 CAPTURE_BEATS     = 4 * SAMPLES
 COEFFICIENT_WORDS = CHAINS * TERMS
@@ -131,12 +133,14 @@
 @dataclass
 class PassRecord:
     """What one pass did, for the testbench's timing and status checks."""
-    chains:        list
-    init:          bool
-    update_cycles: int
-    indefinite:    int = 0
-    exp_sat:       int = 0
-    saturations:   dict = field(default_factory=dict)
+    chains:            list
+    init:              bool
+    update_cycles:     int
+    indefinite:        int = 0
+    indefinite_chains: int = 0
+    exp_sat:           int = 0
+    saturations:       dict = field(default_factory=dict)
+    branches:          list = field(default_factory=list)
 
 
 class Block:
@@ -162,6 +166,8 @@
         self.shadow = {address: reset for address, (_, _, reset) in CONFIG_REGISTERS.items()}
         self.active = dict(self.shadow)
         self.status = 0
+        self.indefinite_chains = 0
+        self.timed = {}
         self.update_cycles = 0
         self.pass_count = 0
         self.restart_pending = True
@@ -234,6 +240,8 @@
             self.shadow[address] = data & CONFIG_REGISTERS[address][1]
         elif address == STATUS:
             self.status &= ~data & STATUS_BITS
+        elif address == INDEFINITE_CHAINS:
+            self.indefinite_chains &= ~data & CHAIN_BITS
         else:
             self.status |= BAD_COMMAND
 
@@ -247,6 +255,8 @@
             return self.update_cycles
         if address == PASS_COUNT:
             return self.pass_count
+        if address == INDEFINITE_CHAINS:
+            return self.indefinite_chains
         if EXPONENT <= address < EXPONENT + CHAINS:
             state = self.chains[address - EXPONENT]
             if state is None:
@@ -272,6 +282,20 @@
         value = None if state is None else coefficient_word(state.coefficient(index))
         self.responses.append((value, chain, 1, 1))
 
+    # beats at a set edge
+    def during_pass(self, update, beat, after_event=False):
+        """Carry out a configuration beat in one update of the next pass.
+
+        Updates are counted from 0 over the enabled chains in pass order.
+        The beat acts at the clock edge of the update's branch event, where
+        a clear meets the set and loses, or with after_event one cycle
+        later, which is still before the update's exponent saturation. A
+        read of an exponent or coefficient sees the end of the update.
+        """
+        if not beat[1]:
+            raise ValueError("only a configuration beat can be timed within a pass")
+        self.timed.setdefault(update, []).append((after_event, beat))
+
     # pass, init and readout
     def config(self):
         """The arithmetic settings of the active registers."""
@@ -303,21 +327,32 @@
         record = PassRecord(chains=chains, init=init,
                             update_cycles=UPDATE_INTERVAL[self.lanes] if chains else 0)
         totals = {}
+        timed, self.timed = self.timed, {}
+        position = 0
         for chain in chains:
             u_i, u_q = self.regressors(chain, cfg)
             state = self.chains[chain]
             targets = self.capture_x[chain].tolist()
             for n in range(SAMPLES):
                 result = arith.update(state, (u_i[n], u_q[n]), targets[n], cfg)
+                beats = timed.pop(position, [])
+                self._timed_beats(beats, after_event=False)
                 if result.indefinite:
                     record.indefinite += 1
+                    record.indefinite_chains |= 1 << chain
+                    record.branches.append((position, chain, n))
                     self.status |= INDEFINITE
+                    self.indefinite_chains |= 1 << chain
+                self._timed_beats(beats, after_event=True)
                 if result.exp_sat:
                     record.exp_sat += 1
                     self.status |= EXP_SAT
                 for key, count in result.saturations.items():
                     totals[key] = totals.get(key, 0) + count
+                position += 1
         record.saturations = totals
+        if timed:
+            raise ValueError(f"updates {sorted(timed)} are not in the pass")
 
         self.update_cycles = record.update_cycles
         self.pass_count = (self.pass_count + 1) & 0xFFFF
@@ -330,6 +365,11 @@
                 self.coefficient_beats.append(
                     (coefficient_word(state.coefficient(index)), chain, 0, last))
 
+    def _timed_beats(self, beats, after_event):
+        for after, beat in beats:
+            if after == after_event:
+                self.beat(*beat)
+
     def regressors(self, chain, cfg=None):
         """u(n) of one chain from the held capture set, as int64 arrays."""
         cfg = cfg or self.config()
--- a/tests/model/test_block.py
+++ b/tests/model/test_block.py
@@ -98,7 +98,7 @@
     block = dm.Block()
     expected = {dm.LAMBDA: 0x7D70A4, dm.INV_LAMBDA: 0x829CBC, dm.P0_MANT: 0x200000,
                 dm.P0_EXP: 0x08, dm.SHIFTS: 0, dm.ENABLE: 0xFF, dm.STATUS: 0,
-                dm.UPDATE_CYCLES: 0, dm.PASS_COUNT: 0}
+                dm.UPDATE_CYCLES: 0, dm.PASS_COUNT: 0, dm.INDEFINITE_CHAINS: 0}
     for address, value in expected.items():
         assert read(block, address) == (value, 0, 1, 1)
     assert read(block, dm.EXPONENT + 3) == (None, 0, 1, 1)
@@ -126,7 +126,7 @@
     block.beat(*dm.write_beat(dm.STATUS, dm.BAD_COMMAND))
     assert block.status == 0
 
-    for address in (0x06, 0x07, 0x0B, 0x18, 0xFF):
+    for address in (0x06, 0x07, 0x0C, 0x18, 0xFF):
         assert read(block, address) == (0, 0, 1, 1)
         assert block.status == dm.BAD_COMMAND
         block.beat(*dm.write_beat(dm.STATUS, 0xFF))
@@ -330,6 +330,113 @@
     assert block.passes[-1].indefinite == 1
 
 
+def indefinite_pass(inverse, enable, chain, seeds=(28, 29)):
+    """Two passes, the second with chain's P made negative definite."""
+    block = block_with((dm.ENABLE, enable))
+    block.beats(capture(inverse, seeds[0]))
+    state = block.state(chain)
+    state.m_i = -state.m_i
+    block.beats(capture(inverse, seeds[1]))
+    return block
+
+
+@pytest.mark.parametrize("chain", [0, 3, 7])
+def test_indefinite_sets_chain_bit(inverse, chain):
+    enable = (1 << chain) | 0x24
+    block = indefinite_pass(inverse, enable, chain)
+    record = block.passes[-1]
+    assert record.branches == [(record.chains.index(chain) * SAMPLES, chain, 0)]
+    assert record.indefinite_chains == 1 << chain
+    assert read(block, dm.INDEFINITE_CHAINS) == (1 << chain, 0, 1, 1)
+    assert block.status == dm.INDEFINITE
+
+
+def test_indefinite_chains_are_sticky(inverse):
+    block = indefinite_pass(inverse, 0x0C, 3)
+    block.beats(capture(inverse, 32))
+    assert block.passes[-1].indefinite == 0
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x08
+
+    block.beat(*dm.write_beat(dm.STATUS, dm.STATUS_BITS))
+    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0))
+    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0xFFFFFFF7))
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x08
+    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0x08))
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0
+    assert block.status == 0
+
+
+def test_indefinite_chains_is_not_a_bad_command():
+    block = dm.Block()
+    assert read(block, dm.INDEFINITE_CHAINS) == (0, 0, 1, 1)
+    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0xFF))
+    assert block.status == 0
+    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS - 1, 1))
+    assert block.status == dm.BAD_COMMAND
+
+
+def negative_chain_5(inverse):
+    """Chains 4 and 5, with chain 5 taking the branch at update 256."""
+    block = block_with((dm.ENABLE, 0x30))
+    block.beats(capture(inverse, 28))
+    state = block.state(5)
+    state.m_i = -state.m_i
+    return block
+
+
+@pytest.mark.parametrize("address, bit", [(dm.INDEFINITE_CHAINS, 0x20), (dm.STATUS, dm.INDEFINITE)])
+@pytest.mark.parametrize("after_event", [False, True])
+def test_clear_in_the_cycle_of_a_set(inverse, address, bit, after_event):
+    block = negative_chain_5(inverse)
+    block.during_pass(SAMPLES, dm.write_beat(address, bit), after_event)
+    block.beats(capture(inverse, 29))
+    assert block.passes[-1].branches == [(SAMPLES, 5, 0)]
+    assert read(block, address)[0] & bit == (0 if after_event else bit)
+
+
+def test_read_in_the_cycle_of_a_set(inverse):
+    block = negative_chain_5(inverse)
+    block.during_pass(SAMPLES, dm.read_beat(dm.INDEFINITE_CHAINS))
+    block.during_pass(SAMPLES, dm.read_beat(dm.INDEFINITE_CHAINS), after_event=True)
+    block.during_pass(SAMPLES + 1, dm.write_beat(dm.INDEFINITE_CHAINS, 0x20))
+    block.beats(capture(inverse, 29))
+    assert [response[0] for response in block.responses] == [0x00, 0x20]
+    assert block.indefinite_chains == 0
+    assert block.status == dm.INDEFINITE
+
+
+def test_timed_beat_outside_the_pass(inverse):
+    block = block_with((dm.ENABLE, 0x01))
+    block.during_pass(SAMPLES, dm.read_beat(dm.STATUS))
+    with pytest.raises(ValueError):
+        block.beats(capture(inverse, 28))
+    with pytest.raises(ValueError):
+        block.during_pass(0, capture(inverse, 28)[0])
+
+
+def test_reset_clears_indefinite_chains(inverse):
+    block = indefinite_pass(inverse, 0x81, 7)
+    assert block.indefinite_chains == 0x80
+    block.reset()
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0
+    assert block.status == 0
+
+
+def test_restart_keeps_indefinite_chains(inverse):
+    block = indefinite_pass(inverse, 0x81, 0)
+    block.beat(*dm.restart_beat())
+    block.beat(*dm.write_beat(dm.ENABLE, 0x00))
+    block.beats(capture(inverse, 32))
+    assert block.passes[-1].init
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x01
+
+    block.beat(*dm.restart_beat())
+    block.beat(*dm.write_beat(dm.ENABLE, 0x80))
+    block.beats(capture(inverse, 33))
+    assert block.passes[-1].init and block.passes[-1].indefinite == 0
+    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x01
+
+
 def test_exponent_saturation_sets_status(inverse):
     block = block_with((dm.ENABLE, 0x08), (dm.LAMBDA, 0x400001), (dm.INV_LAMBDA, 0xFFFFFC))
     x, y = pa.capture_set(30, inverse, SHIFTS)
