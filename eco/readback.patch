--- a/model/README.rst
+++ b/model/README.rst
@@ -10,6 +10,13 @@
 registers as they stand at that instant. The model needs Python 3.11 and numpy, and runs about 5,000
 ``clk_sym`` cycles a second.
 
+The production revision adds the table read-back. ``TBL_SEL`` is carried in the configuration word like CTRL,
+LOOP and EST, and the capture register of ``TBL_ENTRY`` sits in the symbol half of the APB register file. It
+loads from the pair-0 write broadcast whenever the strobe is set and the index equals the applied ``TBL_SEL``,
+and its fresh flag is cleared at the edge at which a new index lands, even when the old index is captured at
+that edge. The capture register joins the snapshot, so ``TBL_ENTRY`` always comes from the same block start as
+the counters.
+
 The model starts from a random power-up state and tracks which values depend on it. Data registers and the
 SRAM words carry a known flag, and each handshake is followed from every start state of its toggle ring and
 synchronizers at once. An output lane, ``sym_out_valid`` or an APB response is marked as checked only when
@@ -21,7 +28,10 @@
 The tests show the properties that the design relies on: convergence of the entries to small offsets at
 leak 14 and 17, at ``LANES = 6`` and with half the cycles valid, no overshoot with every symbol on one point,
 the restart of a rarely used point's accumulator, entries that hold while accumulation is off, the loop and
-output latencies, the table write edge, the resets and the APB responses. They take about ten seconds.
+output latencies, the table write edge, the resets and the APB responses. For the read-back they show the
+capture edge of each entry (30 and 31 in the next block), entries 30 and 31 in the snapshot two blocks later,
+the fresh flag cleared by an index change and by a change on the old entry's capture edge, each reset, and the
+responses of ``TBL_SEL`` and ``TBL_ENTRY`` during a symbol reset. They take about twenty seconds.
 
 .. code-block:: sh
 
@@ -33,6 +43,23 @@
 of ``phase_step`` fails to turn ``phi`` through all 256 table indices or to settle at the frequency offset.
 The files must be regenerated and committed together with any change of the model or of ``cases.py``.
 
+The read-back traffic is added to existing runs. Runs with traffic and no reset left (``workload``, ``gaps``,
+``rare``, both ``offsets`` runs, ``half`` and ``concentrate``) select the entries of ``TABLE_SWEEP`` in turn
+and read ``TBL_ENTRY`` after every snapshot, so that every entry is read fresh in one of them. These accesses
+go into the APB lines that the run leaves free once its own accesses are placed. Each ``TBL_SEL`` write is
+timed on a copy of the model so that its transfer lands before the capture edge of the new entry and after the
+snapshot that shows the old one. ``workload`` also lands a change on a block start, on the capture edge of the
+new entry and on that of the old one, and writes a selected entry again between its capture and the snapshot.
+The generator checks each of these ``TBL_ENTRY`` reads against the capture timing and stops when one differs
+or when an entry of the sweep is never read fresh.
+
+``sym_reset``, ``apb_reset`` and ``min_resets`` each add three resets of one kind (symbol, APB, both) at their
+shortest, with a ``TBL_SEL`` write, a ``TBL_SEL`` read and a ``TBL_ENTRY`` read in the first APB cycle after
+one each. While the symbol side is in reset, ``TBL_SEL`` is read, which is how software tells the revisions
+apart, and ``TBL_SEL`` written and ``TBL_ENTRY`` read, which answer PSLVERR. The ``TBL_SEL`` write after a
+reset meets the start of the reload, so it collapses with the write that follows into the next transfer. In
+``min_resets`` every transfer that ``rst_sym_n`` meets also carries a new ``TBL_SEL``.
+
 .. code-block:: sh
 
    python3 model/cases.py              # every run
--- a/model/cases.py
+++ b/model/cases.py
@@ -10,7 +10,8 @@
 
 from mpic_model import (
     ADDR_BLOCK_COUNT, ADDR_CTRL, ADDR_EST, ADDR_FLIP_COUNT, ADDR_FREQ, ADDR_ID, ADDR_LOOP,
-    ADDR_PHASE, ADDR_STATUS, ADDR_VALID_COUNT, SNAPSHOT_ADDRS, Mpic, apb_line_count,
+    ADDR_PHASE, ADDR_STATUS, ADDR_TBL_ENTRY, ADDR_TBL_SEL, ADDR_VALID_COUNT, BLOCK, SNAPSHOT_ADDRS, Mpic,
+    apb_line_count,
 )
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
@@ -18,7 +19,7 @@
 ADDR_NAMES = {
     ADDR_ID: "ID", ADDR_CTRL: "CTRL", ADDR_LOOP: "LOOP", ADDR_EST: "EST", ADDR_STATUS: "STATUS",
     ADDR_VALID_COUNT: "VALID_COUNT", ADDR_FLIP_COUNT: "FLIP_COUNT", ADDR_BLOCK_COUNT: "BLOCK_COUNT",
-    ADDR_PHASE: "PHASE", ADDR_FREQ: "FREQ",
+    ADDR_PHASE: "PHASE", ADDR_FREQ: "FREQ", ADDR_TBL_SEL: "TBL_SEL", ADDR_TBL_ENTRY: "TBL_ENTRY",
 }
 
 
@@ -366,6 +367,247 @@
     return watch
 
 
+# Table read-back
+
+# Entries that each run selects through TBL_SEL, in order. A plain entry is selected so that a later snapshot
+# shows it fresh. The corner cases land the change of the applied index on a chosen edge:
+#   new_edge        on the capture edge of the new entry, which is then captured one block later
+#   old_edge        on the capture edge of the entry selected before, which is captured with fresh 0
+#   snapshot_edge   on a block start, whose snapshot still shows the entry selected before
+#   repeat          the selected entry written again, landing between its capture and the snapshot
+TABLE_SWEEP = {
+    "workload": (
+        20, 0, ("snapshot_edge", 22), ("old_edge", 12), ("new_edge", 23), 31, ("repeat", 31), 26, ("repeat", 26),
+    ),
+    "gaps": (1, 14, 28, 5, 17, 9),
+    "rare": (6, 25, 30, 2, 11, 19),
+    "offsets_min": (10, 30, 16, 4, 13, 29, 3, 21),
+    "offsets_max": (24, 15, 8),
+    "half": (27, 18, 7, 31),
+    "concentrate": (15,),
+}
+
+TABLE_SWEPT = sorted({item if isinstance(item, int) else item[1] for items in TABLE_SWEEP.values() for item in items})
+if TABLE_SWEPT != list(range(32)):
+    raise RuntimeError(f"the TBL_SEL sweep misses entries {sorted(set(range(32)) - set(TABLE_SWEPT))}")
+
+
+def entry_fields(word):
+    """Index and fresh flag of a TBL_ENTRY word."""
+    return (word >> 16) & 31, (word >> 24) & 1
+
+
+def capture_edge(landing, phase, entry):
+    """First edge at which the capture register takes an entry whose index was applied at edge landing, of
+    block phase phase. Entries 30 and 31 are written in the next block, at phases 2 and 10."""
+    target = (8 * entry + 18) % BLOCK
+    return landing + 1 + (target - phase - 1) % BLOCK
+
+
+def free_line(run, line):
+    """Whether an access can have its setup phase at this APB line without meeting another."""
+    if line < run.apb_now() or line + 2 > run.apb_lines:
+        return False
+    lines = run.apb[line:line + 2]
+    return not lines[:, 1].any() and lines[:, 0].all()
+
+
+def insert_access(run, line, write, addr, data=0):
+    """An access in free APB lines, out of the order in which run.access places them."""
+    run.apb[line] = (1, 1, 0, write, addr, data)
+    run.apb[line + 1] = (1, 1, 1, write, addr, data)
+    what = f"write {ADDR_NAMES[addr]} = {data:#x}" if write else f"read {ADDR_NAMES[addr]}"
+    run.note(10 * line, f"APB {what}, access phase at APB line {line + 1}")
+    return line + 1
+
+
+def transfer_landing(run, line):
+    """Edge and block phase at which the first configuration transfer that can carry a write with its
+    setup phase at this line lands, found on a copy of the model."""
+    model = copy.deepcopy(run.model)
+    started = False
+    for i in range(run.now, run.cycles):
+        if i % 10 == 0 and i // 10 < run.apb_lines:
+            req = model.cfg_hs.actual.req
+            model.apb_edge(tuple(int(v) for v in run.apb[i // 10]))
+            started = started or (i // 10 >= line + 2 and model.cfg_hs.actual.req != req)
+        phase = model.timer.next_phase
+        seen = model.cfg_hs.actual.seen
+        model.sym_edge(int(run.rst_n[i]), int(run.valid[i]), run.sym_i[i], run.sym_q[i])
+        if started and model.cfg_hs.actual.seen != seen:
+            return i, phase
+    return None, None
+
+
+def place_selection(run, entry, earliest, wanted):
+    """A TBL_SEL write whose transfer lands at an edge m >= earliest with wanted(m, phase) true, chosen at
+    random among the lines of the first block that has any; returns m and its phase."""
+    phase_now, now = run.model.timer.next_phase, run.now
+    line = max(run.apb_now(), (earliest - 22) // 10 - 1)
+    while line < run.apb_lines - 2:
+        # The guess assumes an idle handshake, a transfer start one APB edge after the access and the
+        # landing two clk_sym edges after that.
+        candidates, block = [], None
+        while line < run.apb_lines - 2:
+            guess = 10 * line + 22
+            phase = (phase_now + guess - now) % BLOCK
+            if block is not None and guess - phase != block:
+                break
+            if guess >= earliest and free_line(run, line) and wanted(guess, phase):
+                candidates.append(line)
+                block = guess - phase
+            line += 1
+        for index in run.rng.permutation(len(candidates)):
+            chosen = candidates[index]
+            saved = run.apb[chosen:chosen + 2].copy()
+            run.apb[chosen] = (1, 1, 0, 1, ADDR_TBL_SEL, entry)
+            run.apb[chosen + 1] = (1, 1, 1, 1, ADDR_TBL_SEL, entry)
+            landing, phase = transfer_landing(run, chosen)
+            run.apb[chosen:chosen + 2] = saved
+            if landing is not None and landing >= earliest and wanted(landing, phase):
+                access = insert_access(run, chosen, 1, ADDR_TBL_SEL, entry)
+                for read_line in range(access + 1, access + 12):
+                    if free_line(run, read_line):
+                        insert_access(run, read_line, 0, ADDR_TBL_SEL)
+                        break
+                run.note(landing, f"TBL_SEL {entry} applied at block phase {phase}")
+                return landing, phase
+    raise RuntimeError(f"{run.name}: no APB line left to select entry {entry}")
+
+
+def table_sweep(run):
+    """Selects the run's entries of TABLE_SWEEP in turn and reads TBL_ENTRY after every snapshot to the end
+    of the run. The accesses go into APB lines that the run leaves free, so this comes after every other
+    access of the run has been placed, and the run must have no reset left."""
+    model = run.model
+    while not (model.top_known and len(model.cfg_hs.possible) == 1 and model.snap_hs.actual.valid):
+        run.run_to(run.now + 10)
+    first_block = run.now + (-model.timer.next_phase) % BLOCK
+    if first_block < run.now + 30:
+        first_block += BLOCK
+    blocks = list(range(first_block, run.cycles, BLOCK))
+
+    # TBL_ENTRY after every snapshot
+    snapshot_reads = {}
+    for start in blocks:
+        for line in range(-(-(start + 1) // 10) + 3, (start + BLOCK) // 10):
+            if free_line(run, line):
+                snapshot_reads[start] = insert_access(run, line, 0, ADDR_TBL_ENTRY)
+                break
+    landed = {}
+
+    def watch(run, cycle):
+        regs = run.model.snap_hs.actual.regs
+        if regs != watch.regs:
+            landed[cycle] = regs
+        watch.regs = regs
+
+    watch.regs = model.snap_hs.actual.regs
+    run.watchers.append(watch)
+
+    # Each entry is shown from the first block start after its capture until the next change lands.
+    expected = {}
+    selected, shown, earliest, capture = model.cfg.tbl_sel, first_block, run.now, None
+    for item in TABLE_SWEEP[run.name]:
+        kind, entry = ("plain", item) if isinstance(item, int) else item
+        if kind == "repeat":
+            if entry != selected:
+                raise RuntimeError(f"{run.name}: a repeat of entry {entry} while {selected} is selected")
+            run.run_to(10 * max(run.apb_now(), (capture - 22) // 10 - 2))
+            place_selection(run, entry, capture + 1, lambda m, phase: m < shown)
+            run.note(shown, f"snapshot after TBL_SEL {entry} written again, fresh still 1")
+            continue
+        wanted = {
+            "plain": lambda m, phase: phase <= 8 * entry + 17,
+            "new_edge": lambda m, phase: phase == 8 * entry + 18,
+            "old_edge": lambda m, phase: phase == 8 * selected + 18 and entry < selected,
+            "snapshot_edge": lambda m, phase: phase == 0 and entry < 30,
+        }[kind]
+        run.run_to(10 * max(run.apb_now(), (earliest - 22) // 10 - 2))
+        landing, phase = place_selection(run, entry, earliest, wanted)
+        for start in blocks:
+            if shown <= start <= landing:
+                expected[start] = (selected, 1)
+        capture = capture_edge(landing, phase, entry)
+        shown = capture - (8 * entry + 18) % BLOCK + BLOCK
+        for start in blocks:
+            if landing < start < shown:
+                expected[start] = (selected, 0)
+        if kind != "plain":
+            run.note(landing, f"TBL_SEL change on the {kind.replace('_', ' ')} ({selected} to {entry})")
+        run.note(shown, f"first snapshot that shows entry {entry} fresh")
+        selected, earliest = entry, shown
+    for start in blocks:
+        if start >= shown:
+            expected[start] = (selected, 1)
+
+    # Every snapshot read must show what the timing of the capture register gives.
+    run.run_to(run.cycles)
+    run.watchers.remove(watch)
+    read_fresh = set()
+    for start, (entry, fresh) in expected.items():
+        line = snapshot_reads.get(start)
+        if line is None:
+            continue
+        landing = max((cycle for cycle in landed if cycle < 10 * line), default=-1)
+        check, error, word = (int(v) for v in run.apb_out[line])
+        if not start <= landing < start + BLOCK or not check or error or entry_fields(word) != (entry, fresh):
+            raise RuntimeError(f"{run.name}: TBL_ENTRY read at APB line {line} gives {word:#x} (check {check},"
+                               f" error {error}), not entry {entry} fresh {fresh} from the snapshot at {start}")
+        if fresh:
+            read_fresh.add(entry)
+    swept = {item if isinstance(item, int) else item[1] for item in TABLE_SWEEP[run.name]}
+    if swept - read_fresh:
+        raise RuntimeError(f"{run.name}: entries {sorted(swept - read_fresh)} are never read fresh")
+
+
+def table_resets(run, kind, values):
+    """Three resets of one kind at their shortest (sym, apb or both) with TBL_SEL selected, and a TBL_SEL write,
+    a TBL_SEL read and a TBL_ENTRY read, each in the first APB cycle after one of them ends. While the symbol
+    side is in reset, TBL_SEL is written and then read (the revision probe), and TBL_ENTRY read."""
+    run.write(ADDR_TBL_SEL, values[0])
+    run.wait_config()
+    probes = ((1, ADDR_TBL_SEL), (0, ADDR_TBL_ENTRY), (0, ADDR_TBL_SEL))
+    for index, (write, addr) in enumerate(((1, ADDR_TBL_SEL), (0, ADDR_TBL_SEL), (0, ADDR_TBL_ENTRY))):
+        line = max(run.apb_now(), run.apb_next) + 1
+        text = f" (shortest), TBL_SEL {run.model.apb.regs.tbl_sel}"
+        alone = kind != "both"
+
+        # The symbol reset falls 7 cycles into an APB cycle, so that the APB side sees it in four access phases.
+        checks = []
+        if kind in ("apb", "both"):
+            first = run.apb_reset(line, 3, text + (", alone" if alone else ", together with rst_sym_n"))
+        if kind in ("sym", "both"):
+            first = run.sym_reset(10 * line + 7, 30, text + (", alone" if alone else ", together with apb_presetn"))
+        if kind == "sym":
+            probe_write, probe_addr = probes[index]
+            checks.append(run.access(probe_write, probe_addr, values[0] ^ 16, line + 2))
+            checks.append(run.read(ADDR_TBL_SEL, line + 4))
+        elif kind == "both":
+            checks.append(run.read(ADDR_TBL_SEL, line + 4))
+        else:
+            run.read(ADDR_TBL_SEL, line + 1)
+        run.access(write, addr, values[1] if write else 0, first - 1)
+        what = f"{'write' if write else 'read'} {ADDR_NAMES[addr]}"
+        run.note(10 * first, f"first APB access phase after the reset: {what}")
+
+        # The reload starts in the cycle of that write and carries the values from before it, so the write
+        # and the next one collapse into the transfer that follows.
+        if write:
+            run.write(ADDR_TBL_SEL, values[1] + 1)
+
+        # The probes must meet the symbol reset, and the access after it must be the first one.
+        for check in checks:
+            run.run_to_apb(check)
+            if not run.model.cfg_hs.actual.busy2:
+                raise RuntimeError(f"{run.name}: the access at APB line {check} misses the symbol reset")
+        if kind == "apb":
+            run.run_to_apb(first)
+        elif run.wait_sym_reset_over() != first:
+            raise RuntimeError(f"{run.name}: APB line {first} is not the first access after the symbol reset")
+        run.wait_config()
+
+
 # Runs
 
 def run_workload(seed):
@@ -391,6 +633,7 @@
         run.read(ADDR_STATUS, line)
         run.read_snapshot()
     run.note(n_run + 264, "first valid output")
+    table_sweep(run)
     return run, "Sustained workload: every cycle valid, offsets on some points and a slow phase ramp."
 
 
@@ -410,6 +653,7 @@
     for line in range(30, run.apb_lines - 16, 45):
         run.read(ADDR_STATUS, line)
         run.read_snapshot()
+    table_sweep(run)
     return run, "Random valid gaps, first with zero idle data and then with random idle data."
 
 
@@ -447,6 +691,7 @@
         run.note(cycle, "rare points used")
     for line in range(40, run.apb_lines - 16, 50):
         run.read_snapshot(line)
+    table_sweep(run)
     return run, "Rarely used points, with valid gaps over their slot cycles."
 
 
@@ -470,6 +715,7 @@
     for line in range(begin // 10 + 40, run.apb_lines - 16, 60):
         run.read(ADDR_STATUS, line)
         run.read_snapshot()
+    table_sweep(run)
     return run, f"Small positive and negative offsets at leak_sel {leak_sel}, cancelling on and the loop off."
 
 
@@ -489,6 +735,7 @@
     run.note(begin, "about half the cycles valid, X point 2 and Y point 11 with offsets")
     for line in range(begin // 10 + 30, run.apb_lines - 16, 50):
         run.read_snapshot(line)
+    table_sweep(run)
     return run, "About half the cycles valid; the entries converge to the offsets."
 
 
@@ -525,6 +772,7 @@
     run.wait_config()
     for line in range(run.apb_now() + 6, run.apb_lines - 16, 40):
         run.read_snapshot(line)
+    table_sweep(run)
     return run, ("Every symbol on one point per polarization; the entries settle without overshoot, and"
                  " cancellation is switched off for a stretch and on again.")
 
@@ -585,7 +833,7 @@
 
 
 def run_sym_reset(seed):
-    run = CaseRun("sym_reset", 2800, seed)
+    run = CaseRun("sym_reset", 3210, seed)
     rng = run.rng
     start_run(run)
     count = run.cycles
@@ -630,6 +878,7 @@
     run.wait_config()
     run.read(ADDR_STATUS)
     run.read(ADDR_LOOP)
+    table_resets(run, "sym", (21, 6))
 
     # learning again at leak 15
     run.write(ADDR_EST, 1)
@@ -641,7 +890,7 @@
 
 
 def run_apb_reset(seed):
-    run = CaseRun("apb_reset", 2200, seed)
+    run = CaseRun("apb_reset", 2550, seed)
     rng = run.rng
     start_run(run)
     count = run.cycles
@@ -689,13 +938,14 @@
     run.read(ADDR_STATUS)
     run.wait_config()
     run.read(ADDR_EST)
+    table_resets(run, "apb", (19, 13))
     for line in range(run.apb_now() + 30, run.apb_lines - 16, 30):
         run.read_snapshot(line)
     return run, "APB reset alone: mid-traffic, mid-handshake, after odd and even numbers of writes."
 
 
 def run_min_resets(seed):
-    run = CaseRun("min_resets", 3300, seed)
+    run = CaseRun("min_resets", 3710, seed)
     rng = run.rng
     start_run(run, 30, 3)
     count = run.cycles
@@ -724,8 +974,10 @@
     run.read(ADDR_STATUS, line + 1)
     run.write(ADDR_CTRL, 0b011, end - 1)
     run.wait_config()
+    table_resets(run, "both", (26, 11))
 
-    # rst_sym_n asserted in each cycle of a configuration transfer in turn
+    # rst_sym_n asserted in each cycle of a configuration transfer in turn, TBL_SEL carried by each
+    run.write(ADDR_TBL_SEL, 29)
     run.write(ADDR_CTRL, 0b011)
     for offset in range(-2, 24):
         line = run.next_transfer_start()
--- a/model/mpic_model.py
+++ b/model/mpic_model.py
@@ -15,16 +15,18 @@
 ADDR_LOOP = 0x008
 ADDR_EST = 0x00C
 ADDR_STATUS = 0x010
+ADDR_TBL_SEL = 0x014
 ADDR_VALID_COUNT = 0x020
 ADDR_FLIP_COUNT = 0x024
 ADDR_BLOCK_COUNT = 0x028
 ADDR_PHASE = 0x02C
 ADDR_FREQ = 0x030
-CONFIG_ADDRS = (ADDR_CTRL, ADDR_LOOP, ADDR_EST)
-SNAPSHOT_ADDRS = (ADDR_VALID_COUNT, ADDR_FLIP_COUNT, ADDR_BLOCK_COUNT, ADDR_PHASE, ADDR_FREQ)
+ADDR_TBL_ENTRY = 0x034
+CONFIG_ADDRS = (ADDR_CTRL, ADDR_LOOP, ADDR_EST, ADDR_TBL_SEL)
+SNAPSHOT_ADDRS = (ADDR_VALID_COUNT, ADDR_FLIP_COUNT, ADDR_BLOCK_COUNT, ADDR_PHASE, ADDR_FREQ, ADDR_TBL_ENTRY)
 
-Config = namedtuple("Config", "cancel_en acc_en loop_en kp ki leak_sel")
-CONFIG_RESET = Config(1, 1, 1, 4, 12, 0)
+Config = namedtuple("Config", "cancel_en acc_en loop_en kp ki leak_sel tbl_sel")
+CONFIG_RESET = Config(1, 1, 1, 4, 12, 0, 0)
 
 MASK24 = (1 << 24) - 1
 MASK32 = (1 << 32) - 1
@@ -577,6 +579,38 @@
         self.shift_known = self.shift_known[1:] + [data_known]
 
 
+class TableCapture:
+    """Symbol half of mpic_apb_regs: the entry that TBL_ENTRY reads, taken from the pair-0 write broadcast."""
+
+    def __init__(self, rng):
+        self.entry_i = int(rng.integers(-128, 128))
+        self.entry_q = int(rng.integers(-128, 128))
+        self.index = int(rng.integers(ENTRIES))
+        self.fresh = int(rng.integers(2))
+        self.known = False
+
+    def word(self):
+        """TBL_ENTRY as the snapshot takes it."""
+        return (self.entry_i & 0xFF) | ((self.entry_q & 0xFF) << 8) | (self.index << 16) | (self.fresh << 24)
+
+    def edge(self, reset, bcast, applied, change):
+        if reset:
+            self.entry_i = self.entry_q = self.index = self.fresh = 0
+            self.known = True
+            return
+        en, index, entry_i, entry_q, entry_known = bcast
+        hit = bool(en) and index == applied
+        if hit:
+            self.entry_i, self.entry_q, self.index = entry_i, entry_q, index
+            self.known = entry_known
+
+        # A change of the applied index wins over a hit on the old index at the same edge.
+        if change:
+            self.fresh = 0
+        elif hit:
+            self.fresh = 1
+
+
 class Status:
     """mpic_status: status counters and the flip sum."""
 
@@ -639,7 +673,8 @@
 
 def random_config(rng):
     bits = [int(v) for v in rng.integers(0, 2, 3)]
-    return Config(*bits, int(rng.integers(16)), int(rng.integers(16)), int(rng.integers(4)))
+    fields = (int(rng.integers(16)), int(rng.integers(16)), int(rng.integers(4)), int(rng.integers(ENTRIES)))
+    return Config(*bits, *fields)
 
 
 ConfigState = namedtuple("ConfigState", "req ack1 ack2 pend data busy1 busy2 req1 req2 seen cfg")
@@ -684,7 +719,8 @@
 def snapshot_apb_step(s, reset, busy):
     """One apb_pclk edge of the snapshot handshake; busy is the synchronized symbol busy flag."""
     if reset:
-        return s._replace(seen=int(s.sync2 and not busy), regs=(0, 0, 0, 0, 0), valid=0, sync1=s.req, sync2=s.sync1)
+        regs = (0,) * len(SNAPSHOT_ADDRS)
+        return s._replace(seen=int(s.sync2 and not busy), regs=regs, valid=0, sync1=s.req, sync2=s.sync1)
     if s.sync2 != s.seen:
         return s._replace(seen=s.sync2, regs=s.data, valid=1, sync1=s.req, sync2=s.sync1)
     return s._replace(sync1=s.req, sync2=s.sync1)
@@ -722,7 +758,7 @@
 
 def snapshot_handshake(rng):
     bits = [int(v) for v in rng.integers(0, 2, 7)]
-    values = tuple(int(v) for v in rng.integers(0, 1 << 24, 5))
+    values = tuple(int(v) for v in rng.integers(0, 1 << 24, len(SNAPSHOT_ADDRS)))
     actual = SnapshotState(*bits[:3], values, *bits[3:6], values, bits[6])
     data, regs = Unknown(), Unknown()
     possible = (SnapshotState(*b[:3], data, *b[3:6], regs, b[6]) for b in itertools.product((0, 1), repeat=7))
@@ -750,6 +786,8 @@
             return regs._replace(cancel_en=data & 1, acc_en=(data >> 1) & 1, loop_en=(data >> 2) & 1)
         if addr == ADDR_LOOP:
             return regs._replace(kp=data & 15, ki=(data >> 8) & 15)
+        if addr == ADDR_TBL_SEL:
+            return regs._replace(tbl_sel=data & 31)
         return regs._replace(leak_sel=data & 3)
 
     def answer(self, addr, write, cfg, snap):
@@ -766,6 +804,8 @@
             return 0, regs.kp | (regs.ki << 8)
         if addr == ADDR_EST:
             return 0, regs.leak_sel
+        if addr == ADDR_TBL_SEL:
+            return 0, regs.tbl_sel
         if addr == ADDR_STATUS:
             return 0, busy | (pending << 1) | (snap[1] << 2)
         if addr in SNAPSHOT_ADDRS:
@@ -825,6 +865,7 @@
         self.cfg_hs = config_handshake(rng)
         self.cfg_part = (int(rng.integers(2)), int(rng.integers(2)))
         self.snap_hs = snapshot_handshake(rng)
+        self.capture = TableCapture(rng)
 
     @property
     def cfg(self):
@@ -912,7 +953,9 @@
             self.status.block_count,
             self.loop.phi,
             self.loop.nu & MASK24,
+            self.capture.word(),
         )
+        capture_known = self.capture.known
 
         self.part.edge(part_in)
         self.inbank.edge(reset, ctl, valid, sym_i, sym_q)
@@ -926,10 +969,11 @@
         self.cfg_part = (CONFIG_RESET.cancel_en, CONFIG_RESET.acc_en) if reset else (cfg.cancel_en, cfg.acc_en)
         resets = (reset,) if self.rst_top[1] else (True, False)
         self.cfg_hs.step(config_sym_step, (reset,), [(r,) for r in resets])
+        self.capture.edge(reset, est_bcast, cfg.tbl_sel, self.cfg.tbl_sel != cfg.tbl_sel)
         self.snap_hs.actual = snapshot_sym_step(self.snap_hs.actual, reset, phase, snapshot)
         # Before the first symbol reset the block phase is unknown too, so both a phase of 0 and
         # any other phase are followed.
-        values = snapshot if ctl else Unknown()
+        values = (snapshot if capture_known else snapshot[:-1] + (Unknown(),)) if ctl else Unknown()
         phases = (phase,) if ctl else (0, 1)
         self.snap_hs.possible = {
             snapshot_sym_step(s, r, p, values)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,12 +9,13 @@
 
 import mpic_model
 from cases import (
-    TF_BELOW, TF_EDGE, CaseRun, guard_trap_traffic, lattice_symbols, offset_table, start_run, symbols,
-    uniform_points,
+    TF_BELOW, TF_EDGE, CaseRun, entry_fields, guard_trap_traffic, lattice_symbols, offset_table, place_selection,
+    point_offsets, start_run, symbols, uniform_points,
 )
 from mpic_model import (
-    ADDR_CTRL, ADDR_EST, ADDR_ID, ADDR_LOOP, ADDR_STATUS, ADDR_VALID_COUNT, CONFIG_RESET, LATENCY,
-    QUARTER_SINE, Mpic, apb_line_count, leaky_update, simulate, table_entry,
+    ADDR_BLOCK_COUNT, ADDR_CTRL, ADDR_EST, ADDR_ID, ADDR_LOOP, ADDR_STATUS, ADDR_TBL_ENTRY, ADDR_TBL_SEL,
+    ADDR_VALID_COUNT, BLOCK, CONFIG_RESET, LATENCY, QUARTER_SINE, Mpic, apb_line_count, leaky_update, simulate,
+    table_entry,
 )
 
 CTRL_LOOP_OFF = 0b011
@@ -440,7 +441,7 @@
         accesses = [
             (0, 0x001, 0, (0, 0x4D504900 + run.lanes)), (1, ADDR_CTRL, 0xFFFFFFFA, (0, 0)), (0, ADDR_CTRL, 0, (0, 0b010)),
             (1, ADDR_LOOP, 0x0000F3F5, (0, 0)), (0, ADDR_LOOP, 0, (0, 0x0305)), (1, 0x000, 5, (1, 0)),
-            (1, ADDR_STATUS, 5, (1, 0)), (1, ADDR_VALID_COUNT, 5, (1, 0)), (0, 0x014, 0, (1, 0)),
+            (1, ADDR_STATUS, 5, (1, 0)), (1, ADDR_VALID_COUNT, 5, (1, 0)), (0, 0x018, 0, (1, 0)),
             (1, 0x040, 1, (1, 0)), (0, 0xFFC, 0, (1, 0)), (0, ADDR_ID, 0, (0, 0x4D504900 + run.lanes)),
         ]
         access_lines = [run.access(write, addr, data, line + 2 * k) for k, (write, addr, data, _) in enumerate(accesses)]
@@ -449,6 +450,183 @@
             self.assertEqual(tuple(run.apb_out[access_line]), (1, err, data))
 
 
+class ReadbackTest(unittest.TestCase):
+    def readback_run(self, cycles, seed=14):
+        """Every cycle valid with offsets on every point, the loop off; returns the run and n_run."""
+        run = CaseRun("test", cycles, seed)
+        n_run = start_run(run)
+        count = run.cycles
+        offsets = point_offsets(run.rng, 2, 5)
+        sym_i, sym_q = symbols(run.rng, uniform_points(run.rng, count, run.width), np.zeros(count), offsets, 0.5)
+        run.traffic(0, count, sym_i, sym_q, 1)
+        run.write(ADDR_CTRL, CTRL_LOOP_OFF, run.settle())
+        run.wait_config()
+        return run, n_run
+
+    def record(self, run):
+        """Per edge: the applied index, the capture register and the broadcast register after it."""
+        history = {}
+
+        def watch(run, cycle):
+            capture = run.model.capture
+            history[cycle] = (run.model.cfg.tbl_sel, (capture.entry_i, capture.entry_q, capture.index, capture.fresh),
+                              run.model.est.bcast[:4])
+
+        run.watchers.append(watch)
+        return history
+
+    def landing(self, history, entry, after):
+        return min(cycle for cycle, (applied, _, _) in history.items() if cycle > after and applied == entry)
+
+    def test_capture_loads_one_edge_after_the_broadcast_of_the_selected_entry(self):
+        for entry in (0, 13, 29, 30, 31):
+            run, n_run = self.readback_run(1400)
+            history = self.record(run)
+            run.write(ADDR_TBL_SEL, entry)
+            run.run_to(run.cycles)
+            landed = self.landing(history, entry, 0)
+            moves = [cycle for cycle in sorted(history)
+                     if cycle > landed and history[cycle][1] != history[cycle - 1][1]]
+            self.assertGreater(len(moves), 1)
+            self.assertEqual(history[moves[0]][1][2:], (entry, 1))
+            for cycle in moves:
+                self.assertEqual((cycle - n_run) % BLOCK, (8 * entry + 18) % BLOCK)
+                en, index, entry_i, entry_q = history[cycle - 1][2]
+                self.assertEqual((en, index), (1, entry))
+                self.assertEqual(history[cycle][1], (entry_i, entry_q, entry, 1))
+
+    def test_snapshot_shows_entries_30_and_31_from_the_block_before(self):
+        for entry in (29, 30, 31):
+            run, n_run = self.readback_run(2400, seed=15)
+            broadcasts = {}
+
+            def watch(run, cycle):
+                en, index, entry_i, entry_q, _ = run.model.est.bcast
+                if en and index == entry:
+                    broadcasts[(cycle - n_run - 17 - 8 * index) // BLOCK] = (entry_i, entry_q)
+
+            run.watchers.append(watch)
+            run.write(ADDR_TBL_SEL, entry, run.apb_now() + 1)
+            reads = {}
+            for block in range(2, 9):
+                start = n_run + BLOCK * block
+                line = run.read(ADDR_TBL_ENTRY, -(-(start + 1) // 10) + 3)
+                reads[block] = (line, run.read(ADDR_BLOCK_COUNT))
+            run.run_to(run.cycles)
+            shown = 1 if entry < 30 else 2
+            moved = False
+            for block, (line, count_line) in reads.items():
+                self.assertEqual(tuple(run.apb_out[count_line]), (1, 0, block))
+                check, error, word = (int(v) for v in run.apb_out[line])
+                self.assertEqual((check, error, entry_fields(word)), (1, 0, (entry, 1)))
+                entry_i, entry_q = broadcasts[block - shown]
+                self.assertEqual(word & 0xFFFF, (entry_i & 0xFF) | ((entry_q & 0xFF) << 8))
+                moved = moved or broadcasts[block - shown] != broadcasts[block - shown + 1]
+            self.assertTrue(moved)
+
+    def test_an_index_change_clears_fresh_at_its_landing_edge(self):
+        run, n_run = self.readback_run(1600)
+        history = self.record(run)
+        run.write(ADDR_TBL_SEL, 20)
+        run.run_to(n_run + 2 * BLOCK + 10)
+        run.write(ADDR_TBL_SEL, 4)
+        run.run_to(run.cycles)
+        landed = self.landing(history, 4, n_run + 2 * BLOCK)
+        self.assertEqual(history[landed - 1][1][2:], (20, 1))
+        self.assertEqual(history[landed][1], history[landed - 1][1][:3] + (0,))
+        fresh = min(cycle for cycle in history if cycle > landed and history[cycle][1][3])
+        self.assertEqual(history[fresh][1][2], 4)
+        self.assertEqual(fresh, landed + (n_run + 8 * 4 + 18 - landed) % BLOCK)
+        self.assertTrue(all(history[cycle][1][2:] == (20, 0) for cycle in range(landed, fresh)))
+
+    def test_a_change_on_the_capture_edge_of_the_old_index_captures_it_with_fresh_0(self):
+        moved = False
+        # The landing edges of a transfer fall on every tenth clk_sym edge, so each of these entries has its
+        # capture edge on one of them in block 1 or 2.
+        for old in (23, 28, 21, 26):
+            run, n_run = self.readback_run(1100)
+            history = self.record(run)
+            run.write(ADDR_TBL_SEL, old)
+            run.run_to(n_run + BLOCK)
+            landed, _ = place_selection(run, 6, run.now, lambda m, phase: phase == 8 * old + 18)
+            run.run_to(run.cycles)
+            self.assertEqual(self.landing(history, 6, n_run + BLOCK), landed)
+            en, index, entry_i, entry_q = history[landed - 1][2]
+            self.assertEqual((en, index), (1, old))
+            self.assertEqual(history[landed][1], (entry_i, entry_q, old, 0))
+            moved = moved or history[landed - 1][1][:2] != (entry_i, entry_q)
+        self.assertTrue(moved)
+
+    def test_symbol_reset_clears_the_capture_until_the_first_slot(self):
+        run, n_run = self.readback_run(1500)
+        history = self.record(run)
+        run.write(ADDR_TBL_SEL, 7)
+        run.run_to(900)
+        self.assertEqual(history[899][1][2:], (7, 1))
+        run.sym_reset(900, 30)
+        restart = 934
+        line = run.read(ADDR_TBL_ENTRY, -(-(restart + 1) // 10) + 3)
+        run.run_to(run.cycles)
+        self.assertTrue(all(history[cycle][1] == (0, 0, 0, 0) for cycle in range(905, restart + 18)))
+        self.assertEqual(history[restart + 18][1], (0, 0, 0, 1))
+        self.assertEqual(tuple(run.apb_out[line]), (1, 0, 0))
+        reload = self.landing(history, 7, restart)
+        self.assertEqual(history[reload][1][2:], (0, 0))
+        self.assertEqual(history[restart + 8 * 7 + 18][1][2:], (7, 1))
+
+    def test_apb_reset_alone_returns_the_index_to_0_and_keeps_the_capture(self):
+        run, n_run = self.readback_run(1500)
+        history = self.record(run)
+        run.write(ADDR_TBL_SEL, 17)
+        run.run_to(n_run + 3 * BLOCK + 20)
+        held = history[run.now - 1][1]
+        self.assertEqual(held[2:], (17, 1))
+        self.assertNotEqual(held[:2], (0, 0))
+        first = run.apb_reset(run.apb_now() + 1, 3)
+        reads = [run.read(ADDR_TBL_SEL, first - 1), run.read(ADDR_TBL_ENTRY)]
+        run.run_to(run.cycles)
+        self.assertEqual([tuple(run.apb_out[line]) for line in reads], [(1, 0, 0), (1, 0, 0)])
+        reload = self.landing(history, 0, n_run + 3 * BLOCK + 20)
+        self.assertEqual(history[reload][1], history[reload - 1][1][:3] + (0,))
+        self.assertEqual(history[reload - 1][1][2:], (17, 1))
+        fresh = min(cycle for cycle in history if cycle > reload and history[cycle][1][3])
+        self.assertEqual(((fresh - n_run) % BLOCK, history[fresh][1][2]), (18, 0))
+
+    def test_both_resets_leave_the_capture_and_the_index_at_0(self):
+        run, n_run = self.readback_run(1500)
+        history = self.record(run)
+        run.write(ADDR_TBL_SEL, 11)
+        run.run_to(900)
+        run.apb_reset(90, 3)
+        run.sym_reset(900, 30)
+        line = run.read(ADDR_TBL_SEL, 97)
+        run.run_to(run.cycles)
+        self.assertEqual(tuple(run.apb_out[line]), (1, 0, 0))
+        self.assertEqual(run.model.apb.regs, CONFIG_RESET)
+        self.assertTrue(all(applied == 0 for cycle, (applied, _, _) in history.items() if cycle > 903))
+        self.assertEqual(history[934 + 17][1], (0, 0, 0, 0))
+        self.assertEqual(history[934 + 18][1], (0, 0, 0, 1))
+
+    def test_register_responses_in_and_out_of_a_symbol_reset(self):
+        run, n_run = self.readback_run(1200)
+        run.write(ADDR_TBL_SEL, 0xFFFFFF3C)
+        run.wait_config()
+        run.run_to(700)
+        end = run.sym_reset(700, 120)
+        during = [
+            (0, ADDR_TBL_SEL, 0, (0, 0x1C)), (1, ADDR_TBL_SEL, 3, (1, 0)), (0, ADDR_TBL_SEL, 0, (0, 0x1C)),
+            (0, ADDR_TBL_ENTRY, 0, (1, 0)), (1, ADDR_TBL_ENTRY, 0, (1, 0)), (0, ADDR_TBL_SEL | 2, 0, (0, 0x1C)),
+        ]
+        lines = [run.access(write, addr, data, 72 + 2 * k) for k, (write, addr, data, _) in enumerate(during)]
+        self.assertLess(lines[-1], end)
+        after = [(1, ADDR_TBL_ENTRY, 0, (1, 0)), (1, ADDR_TBL_SEL, 3, (0, 0)), (0, ADDR_TBL_SEL, 0, (0, 3))]
+        lines += [run.access(write, addr, data, end - 1 + 2 * k) for k, (write, addr, data, _) in enumerate(after)]
+        run.run_to(run.cycles)
+        for line, (_, _, _, (error, data)) in zip(lines, during + after):
+            self.assertEqual(tuple(run.apb_out[line]), (1, error, data))
+        self.assertEqual(run.model.cfg.tbl_sel, 3)
+
+
 class ArithmeticTest(unittest.TestCase):
     def test_update_rounds_half_up_and_saturates(self):
         self.assertEqual(leaky_update(1, 0, 8192, 14), 1)
--- a/rtl/mpic_apb_regs.v
+++ b/rtl/mpic_apb_regs.v
@@ -27,6 +27,10 @@
   input  [31:0] block_count,
   input  [23:0] phase,
   input  [23:0] frequency,
+  input         tbl_wr_en,
+  input  [4:0]  tbl_wr_index,
+  input  [7:0]  tbl_wr_i,
+  input  [7:0]  tbl_wr_q,
   output        loop_en,
   output [3:0]  kp,
   output [3:0]  ki,
@@ -35,8 +39,8 @@
   output [3:0]  pair_acc_en
 );
 
-  // configuration word: leak_sel, ki, kp, loop_en, acc_en, cancel_en
-  localparam [12:0] CFG_RESET = {2'd0, 4'd12, 4'd4, 3'b111};
+  // configuration word: tbl_sel, leak_sel, ki, kp, loop_en, acc_en, cancel_en
+  localparam [17:0] CFG_RESET = {5'd0, 2'd0, 4'd12, 4'd4, 3'b111};
   localparam [31:0] ID_VALUE = 32'h4d504900 + LANES;
 
   localparam [9:0] WORD_ID = 10'h000;
@@ -44,11 +48,13 @@
   localparam [9:0] WORD_LOOP = 10'h002;
   localparam [9:0] WORD_EST = 10'h003;
   localparam [9:0] WORD_STATUS = 10'h004;
+  localparam [9:0] WORD_TBL_SEL = 10'h005;
   localparam [9:0] WORD_VALID = 10'h008;
   localparam [9:0] WORD_FLIP = 10'h009;
   localparam [9:0] WORD_BLOCK = 10'h00a;
   localparam [9:0] WORD_PHASE = 10'h00b;
   localparam [9:0] WORD_FREQ = 10'h00c;
+  localparam [9:0] WORD_TBL_ENTRY = 10'h00d;
 
   // crossings
   reg  cfg_req;
@@ -103,14 +109,15 @@
   assign word = apb_paddr[11:2];
   assign access = rst_apb_n & apb_psel & apb_penable;
   assign sym_reset = !run_sync;
-  assign hit_config = word == WORD_CTRL || word == WORD_LOOP || word == WORD_EST;
-  assign hit_snap = word == WORD_VALID || word == WORD_FLIP || word == WORD_BLOCK || word == WORD_PHASE || word == WORD_FREQ;
+  assign hit_config = word == WORD_CTRL || word == WORD_LOOP || word == WORD_EST || word == WORD_TBL_SEL;
+  assign hit_snap = word == WORD_VALID || word == WORD_FLIP || word == WORD_BLOCK || word == WORD_PHASE || word == WORD_FREQ
+                    || word == WORD_TBL_ENTRY;
   assign write_ok = access && apb_pwrite && hit_config && !sym_reset;
   assign read_ok = access && !apb_pwrite && (word == WORD_ID || hit_config || word == WORD_STATUS || (hit_snap && !sym_reset));
 
   // APB registers and the configuration sender
-  reg  [12:0] cfg_q;
-  reg  [12:0] cfg_data;
+  reg  [17:0] cfg_q;
+  reg  [17:0] cfg_data;
   reg         pend;
   wire        start;
   wire        cfg_pending;
@@ -134,6 +141,8 @@
         cfg_q[10:3] <= {apb_pwdata[11:8], apb_pwdata[3:0]};
       if (write_ok && word == WORD_EST)
         cfg_q[12:11] <= apb_pwdata[1:0];
+      if (write_ok && word == WORD_TBL_SEL)
+        cfg_q[17:13] <= apb_pwdata[4:0];
       // pend stays set through a symbol reset, so the reload goes out as it ends
       if (write_ok || sym_reset)
         pend <= 1'b1;
@@ -148,8 +157,8 @@
 
   // snapshot receiver
   reg          snap_valid;
-  reg  [143:0] snap_q;
-  reg  [143:0] snap_data;
+  reg  [165:0] snap_q;
+  reg  [165:0] snap_data;
   wire         snap_land;
   wire         snap_clk;
 
@@ -185,11 +194,13 @@
       WORD_LOOP: read_value = {20'd0, cfg_q[10:7], 4'd0, cfg_q[6:3]};
       WORD_EST: read_value = {30'd0, cfg_q[12:11]};
       WORD_STATUS: read_value = {29'd0, snap_valid, cfg_pending, sym_reset};
+      WORD_TBL_SEL: read_value = {27'd0, cfg_q[17:13]};
       WORD_VALID: read_value = snap_q[31:0];
       WORD_FLIP: read_value = snap_q[63:32];
       WORD_BLOCK: read_value = snap_q[95:64];
       WORD_PHASE: read_value = {8'd0, snap_q[119:96]};
       WORD_FREQ: read_value = {8'd0, snap_q[143:120]};
+      WORD_TBL_ENTRY: read_value = {7'd0, snap_q[165], 3'd0, snap_q[164:144]};
       default: read_value = 32'd0;
     endcase
   end
@@ -201,7 +212,7 @@
   assign apb_pslverr = access && !write_ok && !read_ok;
 
   // configuration receiver
-  reg [12:0] cfg_sym;
+  reg [17:0] cfg_sym;
   // One copy per pair, kept apart so that each can be placed beside its pair.
   (* keep *)
   reg [3:0]  pair_cancel_q;
@@ -231,6 +242,36 @@
   assign kp = cfg_sym[6:3];
   assign ki = cfg_sym[10:7];
   assign leak_sel = cfg_sym[12:11];
+
+  // table entry capture
+  // The entry is taken from the pair 0 broadcast register whenever it writes the applied index, so the
+  // capture follows the write edge, and entries 30 and 31 land in the next block. A change of the
+  // applied index clears fresh in the edge that applies it.
+  reg  [15:0] capture_entry;
+  reg  [4:0]  capture_index;
+  reg         capture_fresh;
+  wire        capture_hit;
+  wire        index_change;
+
+  assign capture_hit = tbl_wr_en && tbl_wr_index == cfg_sym[17:13];
+  assign index_change = cfg_event && cfg_data[17:13] != cfg_sym[17:13];
+
+  always @(posedge clk_sym) begin
+    if (!rst_sym_n) begin
+      capture_entry <= 16'd0;
+      capture_index <= 5'd0;
+      capture_fresh <= 1'b0;
+    end else begin
+      if (capture_hit) begin
+        capture_entry <= {tbl_wr_q, tbl_wr_i};
+        capture_index <= tbl_wr_index;
+      end
+      if (index_change)
+        capture_fresh <= 1'b0;
+      else if (capture_hit)
+        capture_fresh <= 1'b1;
+    end
+  end
   assign pair_cancel_en = pair_cancel_q;
   assign pair_acc_en = pair_acc_q;
 
@@ -255,6 +296,6 @@
   );
 
   always @(posedge snap_sym_clk)
-    snap_data <= {frequency, phase, block_count, flip_count, valid_count};
+    snap_data <= {capture_fresh, capture_index, capture_entry, frequency, phase, block_count, flip_count, valid_count};
 
 endmodule
--- a/rtl/mpic_top.v
+++ b/rtl/mpic_top.v
@@ -101,6 +101,12 @@
   wire [23:0] loop_phase;
   wire [23:0] loop_frequency;
 
+  // table broadcast, also read back by the register file
+  wire [3:0]  pair_wr_en;
+  wire [19:0] pair_wr_index;
+  wire [31:0] pair_wr_i;
+  wire [31:0] pair_wr_q;
+
   mpic_apb_regs #(
     .LANES (LANES)
   ) u_apb_regs (
@@ -124,6 +130,10 @@
     .block_count    (block_count),
     .phase          (loop_phase),
     .frequency      (loop_frequency),
+    .tbl_wr_en      (pair_wr_en[0]),
+    .tbl_wr_index   (pair_wr_index[4:0]),
+    .tbl_wr_i       (pair_wr_i[7:0]),
+    .tbl_wr_q       (pair_wr_q[7:0]),
     .loop_en        (loop_en),
     .kp             (kp),
     .ki             (ki),
@@ -152,10 +162,6 @@
 
   // table estimator
   wire [95:0] acc_data;
-  wire [3:0]  pair_wr_en;
-  wire [19:0] pair_wr_index;
-  wire [31:0] pair_wr_i;
-  wire [31:0] pair_wr_q;
 
   mpic_table_est u_table_est (
     .clk_sym       (clk_sym),
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,8 +1,9 @@
 Top-level testbench
 ===================
 
-``mpic_tb`` instantiates ``mpic_top`` once as ``dut`` and plays one case folder of ``tests/cases/`` against it,
-chosen by ``+test=NAME``. It drives ``clk_sym`` with edge ``i`` at ``(i + 1)`` periods and ``apb_pclk`` at ten
+``mpic_tb`` instantiates ``mpic_top`` once as ``dut`` and plays one case folder against it, chosen by
+``+test=NAME`` under the folder given by ``+cases=DIR/`` (``tests/cases/`` when it is not given, and the
+trailing slash is needed). It drives ``clk_sym`` with edge ``i`` at ``(i + 1)`` periods and ``apb_pclk`` at ten
 times that period with edges at ``10j + 0.5`` periods, where the period comes from ``+period_ns`` (1.0 when it is
 not given). Input lines are driven and expected lines compared at the times given under "Case files" in
 *Chinchilla-MPIC specification*, so the bench follows the reference model cycle by cycle.
@@ -31,6 +32,9 @@
 phase step           in the ``phase_step`` run, the correction moves exactly 13 cycles after the step enters
 ==================== ==============================================================================================
 
+The read-back registers need no rule of their own, because every ``TBL_SEL`` and ``TBL_ENTRY`` access is a
+checked APB line of the files.
+
 The valid latency and output hold rules start at the edge after ``rst_sym_n`` is first seen low, because the
 state before the first reset is free.
 
@@ -55,7 +59,9 @@
 =============== ===========================================================================================
 ``workload``    every cycle valid, offsets on every point and a slow phase ramp. It prints
                 ``FIGURE line_gbd``, the valid output symbols of one polarization per ns from the first to
-                the last valid output (64.0 at 1.0 GHz), and gives the activity for power
+                the last valid output (64.0 at 1.0 GHz), and gives the activity for power. ``TBL_ENTRY``
+                is read after every snapshot, and ``TBL_SEL`` changes land on a block start and on the
+                capture edges of the new and the old entry
 ``gaps``        random valid gaps, first with zero idle data and then with random idle data, and offsets
                 on every point
 ``rare``        rarely used points, with gaps over their slot cycles
@@ -67,16 +73,22 @@
 ``phase_step``  a step of the channel phase and the loop's timing, then a carrier frequency offset that the
                 loop tracks through every quadrant
 ``sym_reset``   ``rst_sym_n`` alone in mid-traffic and in mid-handshake, after an odd and an even number of
-                configuration writes, with an access in the first cycle after the reset, and then leak 15
+                configuration writes, with an access in the first cycle after the reset, and then leak 15.
+                Three shortest symbol resets read ``TBL_SEL`` while in reset (the revision probe)
 ``apb_reset``   the same for ``apb_presetn``, which also returns the leak from 16 to 14
 ``min_resets``  both resets at their shortest, alone and together, from a random state and in each cycle
-                of a configuration transfer
+                of a configuration transfer, which carries a new ``TBL_SEL``
 ``tracking``    each point carried by one partition's lanes at a time, offsets that change sign while
                 ``acc_en`` is 0 and then learning again, decisions that flip in every lane, from a random
                 state. After a symbol reset, every entry held on a rounding edge and then just below it,
                 while every guard, and then every symbol with ``acc_en`` 0, carries a large error
 =============== ===========================================================================================
 
+The seven runs from ``workload`` to ``concentrate`` also select table entries through ``TBL_SEL`` in the middle
+of a block, so that every entry, 30 and 31 included, is read fresh from a snapshot in one of them. In each of
+the three reset runs, three more resets of its kind at the shortest length have a ``TBL_SEL`` write, a
+``TBL_SEL`` read and a ``TBL_ENTRY`` read in the first APB cycle after them.
+
 The second part of ``tracking`` is built so that one symbol counted where it should not be, or a sum that is
 one off in either direction, shows at the outputs. One window of every entry carries 768 symbols with error -8,
 which sets ``Tf`` to exactly -1.5 quarter-LSB (-196,608). The entry then rounds to -1, which the subtraction
@@ -116,7 +128,8 @@
 Running a case
 --------------
 
-Runs start from the project root, because the case folders are found relative to it. With Verilator, for
+Runs start from the project root, because the case folders are found relative to it unless ``+cases`` gives
+an absolute path. With Verilator, for
 example:
 
 .. code-block:: sh
@@ -124,6 +137,7 @@
    verilator --binary --timing -Wno-fatal -j 2 --top mpic_tb -Mdir build/tb/obj \
        tb/mpic_tb.sv rtl/*.v tb/models/fakeregfile_128x64.v build/tb/icg_model.v
    build/tb/obj/Vmpic_tb +test=gaps +period_ns=1
+   build/tb/obj/Vmpic_tb +test=gaps +cases=/path/to/patched/tests/cases/
 
 The runs ``min_resets`` and ``tracking`` start from random register and SRAM contents. Their Verilator
 plusargs in ``design.json`` and the Makefile add ``+verilator+rand+reset+2`` and a fixed ``+verilator+seed``,
--- a/tb/mpic_tb.sv
+++ b/tb/mpic_tb.sv
@@ -98,6 +98,7 @@
   // run state
   real   period;
   string test_name;
+  string cases_root;
   string case_dir;
   int    sym_lines;
   int    apb_lines;
@@ -530,7 +531,9 @@
       period = 1.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    case_dir = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases_root))
+      cases_root = "tests/cases/";
+    case_dir = {cases_root, test_name, "/"};
     step_run = test_name == "phase_step";
 
     load_case();
