--- a/model/rps_model.py
+++ b/model/rps_model.py
@@ -29,6 +29,9 @@
 # gets by which a flow at the one-in-three limit may differ from its share of a window
 CAPPED_SLACK = 2
 
+# the revision charges each get in whole flits of the link
+FLIT_BYTES = 64
+
 # lag behind virtual time that a flow keeps: one slot when it goes idle, and two gets'
 # advance more while it stays backlogged
 LAG_SLOTS = 1
@@ -66,6 +69,10 @@
     return gets
 
 
+def flit_charge(length):
+    return -(-length // FLIT_BYTES) * FLIT_BYTES
+
+
 def slot_distance(a, b):
     """signed distance in slots from the slot of b to the slot of a, over the 12-bit lap and slot"""
     distance = ((a >> 12) - (b >> 12)) & 0xFFF
@@ -78,13 +85,25 @@
     return 0 < distance < HALF_RANGE
 
 
-def frame_shares(weights):
+def charges(weights, lengths=None, flits=False):
+    """Charge of each flow's gets: 4 KB, or the short transfer's length, in flits for the revision."""
+    result = []
+    for local in range(len(weights)):
+        size = lengths[local] if lengths and lengths[local] else MAX_GET
+        result.append(flit_charge(size) if flits else size)
+    return result
+
+
+def frame_shares(weights, charge=None):
     """Fraction of frames each backlogged flow takes.
 
-    Frames go in proportion to 1/w, but no flow takes more than one frame in
-    REPICK_FRAMES. The frames that a limited flow leaves are shared by the others
-    in the same way, until no share exceeds the limit.
+    Frames go in proportion to 1/(c w), with c the charge of the flow's gets
+    (4 KB unless given), but no flow takes more than one frame in REPICK_FRAMES.
+    The frames that a limited flow leaves are shared by the others in the same
+    way, until no share exceeds the limit.
     """
+    if charge is not None:
+        weights = [w * c / MAX_GET for w, c in zip(weights, charge)]
     limit = 1 / REPICK_FRAMES
     shares = [0.0] * len(weights)
     capped = [False] * len(weights)
@@ -169,8 +188,9 @@
     slots. A finish time further behind is raised to that limit.
     """
 
-    def __init__(self, index):
+    def __init__(self, index, flits=False):
         self.index = index
+        self.flits = flits
         self.reset()
 
     def reset(self):
@@ -305,7 +325,8 @@
             self.placements += 1
             self.in_flight.append((self.frame + REPICK_FRAMES, local, self.picks, finish, True, 0, slot))
             return "placement"
-        charge = min(transfer.remaining, MAX_GET)
+        size = min(transfer.remaining, MAX_GET)
+        charge = flit_charge(size) if self.flits else size
         advance = charge * self.weight[local]
         # a joined transfer's first charge counts from F while F lags the pick's slot by no
         # more than LAG_SLOTS, and every later charge of a backlogged flow counts from F
@@ -314,11 +335,11 @@
         finish = (finish + advance) & TIME_MASK
         self.finish[local] = finish
         self.age[local] = 0
-        last = charge == transfer.remaining
-        get = Get(self.frame, self.index, flow_of(self.index, local), local, transfer.address, charge,
+        last = size == transfer.remaining
+        get = Get(self.frame, self.index, flow_of(self.index, local), local, transfer.address, size,
                   transfer.peer, transfer.context, last, transfer.tid)
-        transfer.address = (transfer.address + charge) & ADDR_MASK
-        transfer.remaining -= charge
+        transfer.address = (transfer.address + size) & ADDR_MASK
+        transfer.remaining -= size
         if last:
             self.transfers[local].popleft()
             self.free_contexts.append(transfer.context)
@@ -359,8 +380,8 @@
 class Top:
     """Ports and registers of rps_top at transaction level."""
 
-    def __init__(self):
-        self.slices = [Slice(i) for i in range(4)]
+    def __init__(self, flits=False):
+        self.slices = [Slice(i, flits) for i in range(4)]
         self.credit = Credit()
         self.packet_ready = True
         self.next_tid = 0
@@ -446,18 +467,29 @@
 
 # scenarios shared by the self-test and the case generator
 
-def run_share_case(weights, window_gets, warmup_gets=0, length=1 << 26):
+def share_transfers(window_gets, warmup_gets):
+    """Transfers queued for a flow of short transfers, enough for one frame in three."""
+    return (window_gets + warmup_gets) // REPICK_FRAMES + 12
+
+
+def run_share_case(weights, window_gets, warmup_gets=0, length=1 << 26, lengths=None, flits=False):
     """Backlogged flows of one slice.
 
-    Returns bytes per flow over a window of gets, the frames that the window
-    spans, and the largest lead of one flow's finish-time service over another's
-    beyond share_tolerance, taken among the flows below the one-in-three limit.
+    A flow with an entry in lengths gets a queue of transfers of that many
+    bytes, the others one long transfer of 4 KB gets. Returns bytes per flow over
+    a window of gets, the frames that the window spans, and the largest lead of
+    one flow's finish-time service over another's beyond share_tolerance, taken
+    among the flows below the one-in-three limit.
     """
-    _, capped = frame_shares(weights)
-    s = Slice(0)
+    _, capped = frame_shares(weights, charges(weights, lengths, flits))
+    s = Slice(0, flits)
     for local, weight in enumerate(weights):
         s.weight[local] = weight
-        s.descriptor(local, local << 32, length, local)
+        if lengths and lengths[local]:
+            for k in range(share_transfers(window_gets, warmup_gets)):
+                s.descriptor(local, (local << 32) | (k << 16), lengths[local], local)
+        else:
+            s.descriptor(local, local << 32, length, local)
     served = [0] * len(weights)
     service = [0] * len(weights)
     excess = float("-inf")
@@ -474,8 +506,11 @@
         if first_frame is None:
             first_frame = result.frame
         last_frame = result.frame
+        if not s.transfers[result.local]:
+            raise RuntimeError(f"share case {weights}: flow {result.local} ran out of transfers in the window")
         served[result.local] += result.length
-        service[result.local] += result.length * weights[result.local]
+        charge = flit_charge(result.length) if flits else result.length
+        service[result.local] += charge * weights[result.local]
         for a, weight_a in enumerate(weights):
             for b, weight_b in enumerate(weights):
                 if capped[a] or capped[b]:
@@ -593,6 +628,40 @@
     return gap, far_gets, last - first + 1, far_picks
 
 
+def run_flit_case(length, weight, flits, references=4, reference_gets=24):
+    """A flow's charge, seen through the slot that its next transfer waits in.
+
+    Reference flows of weight 1 with 128-byte transfers keep the current slot
+    occupied for all their gets. A new flow of the given weight takes one get of
+    length bytes from that slot, so its finish time lies charge x weight past the
+    slot's start, and its next transfer, already waiting, is linked in the slot of
+    that finish time. Once that reaches the next slot, the transfer waits behind
+    every get of the references. Returns the reference gets between the flow's
+    two gets.
+    """
+    s = Slice(0, flits)
+    lone = 0
+    s.weight[lone] = weight
+    for local in range(1, references + 1):
+        s.descriptor(local, local << 32, 128, 0)
+    s.descriptor(lone, 0, length, 0)
+    s.descriptor(lone, 1 << 40, MAX_GET, 0)
+    for k in range(1, reference_gets):
+        for local in range(1, references + 1):
+            s.descriptor(local, (local << 32) | (k << 12), 128, 0)
+    lone_gets = 0
+    between = 0
+    while s.transfers[lone]:
+        result = s.step()
+        if not isinstance(result, Get):
+            continue
+        if result.local == lone:
+            lone_gets += 1
+        elif lone_gets == 1:
+            between += 1
+    return between
+
+
 def run_rate_case(flows, transfers, lengths, first, last):
     """Gets per 1,000 cycles of one busy slice between two of its gets, at one frame per two cycles."""
     s = Slice(0)
@@ -607,6 +676,27 @@
     return (last - first) * 500 // (frames[last] - frames[first])
 
 
+# share cases: weights, window gets, warm-up gets, and the length of each flow's short
+# transfers (None for 4 KB gets); the last case has two flows whose lengths differ only
+# below a flit beside four flows of 4 KB gets
+SHARE_CASES = [
+    ([1, 2, 3, 5, 1, 2, 3, 5], 300, 48, None),
+    ([1, 1, 1, 1, 1, 1, 1, 255], 300, 32, None),
+    ([1, 1, 3, 3, 1, 1, 3, 3], 200, 32, None),
+    ([1, 2, 3, 5], 300, 32, None),
+    ([32, 32, 1, 1, 1, 1], 300, 32, [65, 128, None, None, None, None]),
+]
+
+# directed charge cases: one get's length and the flow's weight, chosen so that the charge
+# times the weight reaches the next slot in exactly one revision where the two differ
+FLIT_CASES = [(1, 64), (63, 64), (64, 63), (65, 63), (4095, 1), (4096, 1)]
+
+# reference gets between the two gets of a flow whose next transfer waits in the next slot,
+# and in the current one
+FLIT_NEXT_SLOT_GETS = 40
+FLIT_SAME_SLOT_GETS = 8
+
+
 # self-test
 
 class Check:
@@ -934,6 +1024,31 @@
     gets = [sum(1 for g in top.port if g.slice == i) - start[i] for i in range(4)]
     check.equal("two slices of weights 1, 2, 4, 8: gets per slice in 1,000 frames", gets, [1000, 0, 1000, 0])
 
+    # flit charges of the revision
+    check.equal("flit charges", [flit_charge(n) for n in [1, 63, 64, 65, 4095, 4096]], [64, 64, 64, 128, 4096, 4096])
+
+    # one get's charge seen through the slot of the flow's next transfer, in both revisions
+    for length, weight in FLIT_CASES:
+        for flits in (False, True):
+            charge = flit_charge(length) if flits else length
+            between = run_flit_case(length, weight, flits)
+            name = f"{'revision' if flits else 'base'}: {length} bytes at weight {weight}"
+            if charge * weight >= SLOT_UNITS:
+                check.true(f"{name} waits behind the current slot", between >= FLIT_NEXT_SLOT_GETS, str(between))
+            else:
+                check.true(f"{name} stays in the current slot", between <= FLIT_SAME_SLOT_GETS, str(between))
+
+    # lengths that differ only below a flit: 65 and 128 bytes at equal weight share 128:65 by gets in
+    # the base and equally in the revision
+    weights, window, warmup, lengths = SHARE_CASES[4]
+    for flits in (False, True):
+        served, frames, excess = run_share_case(weights, window, warmup, lengths=lengths, flits=flits)
+        gets = [served[0] / lengths[0], served[1] / lengths[1]]
+        expected = 1.0 if flits else 128 / 65
+        check.true(f"{'revision' if flits else 'base'}: 65 and 128 bytes share {expected:.2f} by gets",
+                   abs(gets[0] / gets[1] - expected) < 0.15, str(gets))
+        check.true(f"{'revision' if flits else 'base'}: short transfers within tolerance", excess <= 0, f"{excess}")
+
     print(f"{check.count} checks, {check.failures} failed")
     return check.failures == 0
 
@@ -947,8 +1062,49 @@
             handle.write(f"{word:0{digits}x}\n")
 
 
-def generate(directory):
+def generate_shares(directory, flits):
+    # share cases: {flows, window gets, warm-up gets}, then per flow
+    # {transfer length (0 for 4 KB gets), limited, weight, expected bytes, tolerance bytes}
+    words = []
+    for weights, window, warmup, lengths in SHARE_CASES:
+        served, frames, excess = run_share_case(weights, window, warmup, lengths=lengths, flits=flits)
+        if excess > 0:
+            raise RuntimeError(f"share case {weights} exceeds the tolerance by {excess}")
+        if frames != window:
+            raise RuntimeError(f"share case {weights} leaves {frames - window} frames without a get")
+        words.append((len(weights) << 64) | (window << 32) | warmup)
+        charge = charges(weights, lengths, flits)
+        shares, capped = frame_shares(weights, charge)
+
+        # every flow below the limit keeps within its allowance of a common service, and the
+        # bytes left by the limited flows fix that value to within the mean allowance, widened
+        # by the limited flows' own slack
+        free_inverse = sum(1 / w for w, c in zip(weights, capped) if not c)
+        allowance = [SLOT_UNITS + c * w for c, w in zip(charge, weights)]
+        mean_allowance = 0.0
+        if free_inverse:
+            mean_allowance = sum(a / w for a, w, c in zip(allowance, weights, capped) if not c) / free_inverse
+        capped_slack = CAPPED_SLACK * MAX_GET * sum(capped)
+        for local, weight in enumerate(weights):
+            size = lengths[local] if lengths and lengths[local] else MAX_GET
+            ideal = frames * size * shares[local]
+            if capped[local]:
+                tolerance = int(CAPPED_SLACK * MAX_GET + abs(served[local] - ideal)) + 1
+            else:
+                spread = (allowance[local] + mean_allowance + capped_slack / free_inverse) / weight
+                tolerance = int(spread + abs(served[local] - ideal)) + 1
+            short = lengths[local] if lengths and lengths[local] else 0
+            words.append((short << 112) | (int(capped[local]) << 96) | (weight << 64) | (served[local] << 32) | tolerance)
+    write_hex(os.path.join(directory, "shares_flit.hex" if flits else "shares.hex"), words, 128)
+
+
+def generate(directory, flits=False):
+    """Case files of the base, or with flits the share cases of the revision, the only ones
+    whose figures depend on the charge."""
     os.makedirs(directory, exist_ok=True)
+    generate_shares(directory, flits)
+    if flits:
+        return
 
     # hash table: {slice, local flow} for every flow
     write_hex(os.path.join(directory, "hash.hex"), [(slice_of(f) << 8) | local_flow(f) for f in range(1024)], 12)
@@ -976,42 +1132,6 @@
         words.append((len(gets) << 96) | (gets[-1][1] << 64) | gets[-1][0])
     write_hex(os.path.join(directory, "split.hex"), words, 128)
 
-    # share cases: {flows, window gets, warm-up gets}, then per flow
-    # {limited, weight, expected bytes, tolerance bytes}
-    share_cases = [
-        ([1, 2, 3, 5, 1, 2, 3, 5], 300, 48),
-        ([1, 1, 1, 1, 1, 1, 1, 255], 300, 32),
-        ([1, 1, 3, 3, 1, 1, 3, 3], 200, 32),
-        ([1, 2, 3, 5], 300, 32),
-    ]
-    words = []
-    for weights, window, warmup in share_cases:
-        served, frames, excess = run_share_case(weights, window, warmup)
-        if excess > 0:
-            raise RuntimeError(f"share case {weights} exceeds the tolerance by {excess}")
-        if frames != window:
-            raise RuntimeError(f"share case {weights} leaves {frames - window} frames without a get")
-        words.append((len(weights) << 64) | (window << 32) | warmup)
-        shares, capped = frame_shares(weights)
-
-        # every flow below the limit keeps within its allowance of a common service, and the
-        # bytes left by the limited flows fix that value to within the mean allowance, widened
-        # by the limited flows' own slack
-        free_inverse = sum(1 / w for w, c in zip(weights, capped) if not c)
-        allowance = [SLOT_UNITS + MAX_GET * w for w in weights]
-        mean_allowance = 0.0
-        if free_inverse:
-            mean_allowance = sum(a / w for a, w, c in zip(allowance, weights, capped) if not c) / free_inverse
-        capped_slack = CAPPED_SLACK * MAX_GET * sum(capped)
-        for local, weight in enumerate(weights):
-            ideal = frames * MAX_GET * shares[local]
-            if capped[local]:
-                tolerance = int(CAPPED_SLACK * MAX_GET + abs(served[local] - ideal)) + 1
-            else:
-                spread = (allowance[local] + mean_allowance + capped_slack / free_inverse) / weight
-                tolerance = int(spread + abs(served[local] - ideal)) + 1
-            words.append((int(capped[local]) << 96) | (weight << 64) | (served[local] << 32) | tolerance)
-    write_hex(os.path.join(directory, "shares.hex"), words, 128)
 
     # idle case: heavy weight, gets per idle burst, then arrivals as heavy gets and expected waits
     arrivals = [4, 9, 13, 21]
@@ -1084,6 +1204,7 @@
     parser.add_argument("--selftest", action="store_true")
     parser.add_argument("--wrong", action="store_true", help="falsify one self-test expectation")
     parser.add_argument("--generate", action="store_true")
+    parser.add_argument("--flits", action="store_true", help="model the revision that charges whole 64-byte flits")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
     args = parser.parse_args()
     if args.selftest:
@@ -1092,7 +1213,7 @@
             return 1
         print("MODEL SELFTEST PASS")
     if args.generate:
-        generate(os.path.normpath(args.out))
+        generate(os.path.normpath(args.out), args.flits)
     if not (args.selftest or args.generate):
         parser.print_help()
         return 2
