diff --git a/model/gen_cases.py b/model/gen_cases.py
index dd74d1f..67ae081 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@ import math
 import os
 import sys
 from dataclasses import dataclass, field
+from unittest import mock
 
 import numpy as np
 
@@ -256,9 +257,27 @@ def case_full_scale():
         "full_scale",
         "One cell driven far into saturation, so most samples are -128 or 127. Its subframe-0 SSS "
         "(group 35, PSS identity 0) has the most levels of magnitude 3 of all 1,008 SSS references, so its "
-        "energy passes 2**33 and the 24-bit score wraps: the design reports the score modulo 2**24.",
+        "energy passes 2**33 in both windows at lag 520, where both scores saturate at 2**24 - 1. The cell is "
+        "reported at that lag, where a score modulo 2**24 would move it to lag 519.",
         [cell], requests, seed=161, noise_db=-40.0, rms=24.0, clip_gain=40.0,
-        checks=[("wrap", 12)])
+        checks=[expect(12, cell.pci, 520, 0, rank=0), ("saturated", 12, cell.pci)])
+
+
+def case_strong_neighbour():
+    strong = place(fdd_cell(3 * 10 + 1, gains=(0.9, 0.9), seed=91), FIRST_WINDOW, 520, 0)
+    weak = follow(fdd_cell(3 * 39 + 1, gains=(0.5 + 0.5j, 0.8), level_db=-6.0, seed=92), strong, 0)
+    requests = [Request(aim(strong, 520, 0, 21, 520, 520, carrier=2))]
+    return Case(
+        "strong_neighbour",
+        "A strong neighbour driven into clipping and a cell 6 dB weaker with the same frame timing and PSS "
+        "identity, on a one-lag window. The strong cell's energy passes 2**33 in both windows, so it is "
+        "reported first with both scores saturated and the weaker cell second. Both antennas see the strong "
+        "cell in phase, so I0^2 + Q0^2 + I1^2 alone passes 2**33 and the lane sum overflows before Q1^2 is "
+        "added. A score modulo 2**24 would leave the strong cell out of the eight reported cells.",
+        [strong, weak], requests, seed=191, noise_db=-30.0, rms=24.0, clip_gain=40.0,
+        checks=[expect(21, strong.pci, 520, 0, rank=0), expect(21, weak.pci, 520, 0, rank=1),
+                ("saturated", 21, strong.pci), ("wrapped_below", 21, strong.pci, weak.pci),
+                ("early_overflow", 21, strong.pci)])
 
 
 def case_b_first():
@@ -329,17 +348,40 @@ def all_cases():
         case_lag_single(),
         case_lag_full(),
         case_full_scale(),
+        case_strong_neighbour(),
         case_b_first(),
         case_resets(),
     ]
 
 
+# Score modulo 2**24, as the design gave it before saturation
+def modulo_score(energy):
+    return (np.asarray(energy, dtype=np.int64) >> model.SCORE_SHIFT) & model.SCORE_MAX
+
+
+# Squares I0^2, Q0^2, I1^2, Q1^2 of one hypothesis, in the order of the lane sum
+def squares(command, frame, hypothesis, window_start, lag):
+    ref_re, ref_im = model.sss_references(command.nid2)
+    samples = model.lag_samples(model.capture_window(frame, window_start), lag)
+    result = []
+    for antenna in (0, 1):
+        x_i = samples[:, antenna, 0]
+        x_q = samples[:, antenna, 1]
+        result.append(int(ref_re[hypothesis] @ x_i + ref_im[hypothesis] @ x_q) ** 2)
+        result.append(int(ref_re[hypothesis] @ x_q - ref_im[hypothesis] @ x_i) ** 2)
+    return result
+
+
 # Check the model outcome against what the case was built for
-def verify(case, outcomes):
+def verify(case, outcomes, frame):
     by_tag = {outcome.command.tag: outcome for outcome in outcomes}
     for check in case.checks:
         outcome = by_tag[check[1]]
         cells = {cell.pci: cell for cell in outcome.cells}
+        if check[0] in ("saturated", "wrapped_below"):
+            with mock.patch.object(model, "score", modulo_score):
+                wrapped = model.run_command(outcome.command, frame)
+            wrapped_cells = {cell.pci: cell for cell in wrapped.cells}
         if check[0] == "cell":
             _, tag, pci, lag, timing, confirmed, rank = check
             cell = cells.get(pci)
@@ -347,9 +389,25 @@ def verify(case, outcomes):
             assert (cell.lag, cell.timing, cell.confirmed) == (lag, timing, confirmed), \
                 f"{case.name}: tag {tag} PCI {pci} gives lag {cell.lag} timing {cell.timing} confirmed {cell.confirmed}"
             assert rank is None or cell.rank == rank, f"{case.name}: tag {tag} PCI {pci} at rank {cell.rank}"
-        elif check[0] == "wrap":
-            peak = outcome.sweep.peak_energy >> model.SCORE_SHIFT
-            assert peak >= 1 << 24, f"{case.name}: tag {check[1]} peaks at score {peak}, which does not wrap"
+        elif check[0] == "saturated":
+            _, tag, pci = check
+            cell = cells.get(pci)
+            assert cell is not None and cell.sss_score == 2 * model.SCORE_MAX, \
+                f"{case.name}: tag {tag} PCI {pci} does not saturate both scores"
+            assert wrapped.beats != outcome.beats, f"{case.name}: tag {tag} gives the same results with a modulo score"
+        elif check[0] == "early_overflow":
+            _, tag, pci = check
+            cell = cells[pci]
+            starts = outcome.command.window_starts()
+            for window_start, hypothesis in zip(starts, (2 * cell.group + cell.timing, 2 * cell.group + 1 - cell.timing)):
+                parts = squares(outcome.command, frame, hypothesis, window_start, cell.lag)
+                assert sum(parts[:3]) >= 1 << 33, \
+                    f"{case.name}: tag {tag} PCI {pci} passes 2**33 only with its last square"
+        elif check[0] == "wrapped_below":
+            _, tag, strong, weak = check
+            strong_rank = wrapped_cells[strong].rank if strong in wrapped_cells else model.RANKS
+            assert weak in wrapped_cells and wrapped_cells[weak].rank < strong_rank, \
+                f"{case.name}: tag {tag} PCI {weak} does not pass PCI {strong} with a modulo score"
         else:
             _, tag, pci = check
             cell = cells.get(pci)
@@ -388,7 +446,7 @@ def describe_command(command):
 def write_case(case, directory):
     frame = received_frame(case.cells, case.noise_db, case.rms, case.seed, case.clip_gain)
     outcomes = [model.run_command(request.command, frame) for request in case.requests]
-    verify(case, outcomes)
+    verify(case, outcomes, frame)
 
     beats = stream_length(case)
     os.makedirs(directory, exist_ok=True)
@@ -438,7 +496,7 @@ def write_case(case, directory):
             lines.append(f"  tag {command.tag}: flagged")
             continue
         lines.append(f"  tag {command.tag}: peak E {outcome.sweep.peak_energy} "
-                     f"(score {outcome.sweep.peak_energy >> model.SCORE_SHIFT}, "
+                     f"(score {int(model.score(outcome.sweep.peak_energy))}, "
                      f"{outcome.sweep.peak_energy / 2 ** 33:.3f} of 2^33)")
         for cell in outcome.cells:
             lines.append(f"    rank {cell.rank}: PCI {cell.pci} lag {cell.lag} timing {cell.timing} "
@@ -524,13 +582,21 @@ is captured in the second frame.
 Score range
 -----------
 
-The 24-bit score is bits 32:9 of the antenna-summed energy, taken modulo 2\\ :sup:`24`. A lane's
-sum is largest when every sample sits at full scale with the sign of its reference, and then
-reaches 128 times the sum of the reference's level magnitudes. Over all 1,008 SSS references and
-the 4,032 CRS references that the four modes use, that sum is at most 636, so a strong cell can
-take the energy past 2\\ :sup:`33`. The cell of ``full_scale`` does, and its score wraps: the
-expected results hold the wrapped value, as the design computes it, and the case records the
-weakness of the plain modulo score.
+The 24-bit score is the antenna-summed energy divided by 2\\ :sup:`9`, rounded down and
+saturated at 2\\ :sup:`24` - 1. A lane's sum is largest when every sample sits at full scale with
+the sign of its reference, and then reaches 128 times the sum of the reference's level magnitudes.
+Over all 1,008 SSS references and the 4,032 CRS references that the four modes use, that sum is at
+most 636, so a strong cell can take the energy past 2\\ :sup:`33`. The cells of ``full_scale`` and
+``strong_neighbour`` do, and their expected results hold saturated scores. The generator checks
+that a score modulo 2\\ :sup:`24` would give other results in both cases, so the testbench tells
+the two apart. In ``strong_neighbour`` the modulo score would rank the strong cell below the
+weaker one.
+
+The lane sum adds I0\\ :sup:`2`, Q0\\ :sup:`2`, I1\\ :sup:`2` and Q1\\ :sup:`2` in that order. In
+``full_scale`` the second antenna's energy lies in Q1, so the sum passes 2\\ :sup:`33` with the
+last square. In ``strong_neighbour`` it lies in I1, so the sum passes 2\\ :sup:`33` one square
+earlier, and the overflow must be kept until the score is written. The generator checks the
+second of these.
 """
 
 
@@ -596,7 +662,7 @@ def main():
         beats, commands, results, outcomes = write_case(case, os.path.join(CASES_DIR, case.name))
         peak = max((outcome.sweep.peak_energy for outcome in outcomes if outcome.sweep), default=0)
         print(f"case {case.name}: {beats} sample beats, {commands} commands, {results} result beats, "
-              f"peak score {peak >> model.SCORE_SHIFT}", flush=True)
+              f"peak score {int(model.score(peak))}", flush=True)
         rows.append((case.name, beats, commands, results, case.covers))
 
     if not names:
diff --git a/model/ncs_model.py b/model/ncs_model.py
index d65c6e4..96f48b1 100644
--- a/model/ncs_model.py
+++ b/model/ncs_model.py
@@ -19,7 +19,7 @@ WINDOW = 1024
 BRANCH = WINDOW // 2
 REF_LENGTH = 128
 SCORE_SHIFT = 9
-SCORE_MASK = (1 << 24) - 1
+SCORE_MAX = (1 << 24) - 1
 CRS_THRESHOLD = 0x001000
 AMPLITUDE = 256
 SSS_LEVEL = 704
@@ -299,7 +299,7 @@ def correlate(ref_re, ref_im, samples):
 
 
 def score(energy):
-    return (np.asarray(energy, dtype=np.int64) >> SCORE_SHIFT) & SCORE_MASK
+    return np.minimum(np.asarray(energy, dtype=np.int64) >> SCORE_SHIFT, SCORE_MAX)
 
 
 # Sorter list
diff --git a/model/test_model.py b/model/test_model.py
index 213ab47..8155e2f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -195,11 +195,22 @@ class DatapathTest(unittest.TestCase):
         samples[:, :, 1] = 127
         energy = int(model.correlate(ref_re, ref_im, samples)[0])
         self.assertEqual(energy, 2 * (128 * (3 * 128 + 3 * 127)) ** 2 + 2 * (128 * (3 * 127 - 3 * 128)) ** 2)
+        self.assertEqual(int(model.score(energy)), (1 << 24) - 1)
 
     def test_score_bits(self):
-        self.assertEqual(int(model.score((1 << 33) + 5 * 512 + 511)), 5)
+        self.assertEqual(int(model.score(511)), 0)
+        self.assertEqual(int(model.score(5 * 512 + 511)), 5)
+        self.assertEqual(int(model.score((1 << 33) - 513)), (1 << 24) - 2)
         self.assertEqual(int(model.score((1 << 33) - 1)), (1 << 24) - 1)
 
+    def test_score_saturates(self):
+        for energy in (1 << 33, (1 << 33) + 5 * 512 + 511, (1 << 34) + 512, 2 * 98304 ** 2):
+            self.assertEqual(int(model.score(energy)), (1 << 24) - 1, f"energy {energy}")
+
+        # Saturate each lane of a vector on its own
+        energies = np.array([(1 << 33) - 1, 1 << 33, 3 << 32, 1024], dtype=np.int64)
+        self.assertEqual(model.score(energies).tolist(), [(1 << 24) - 1] * 3 + [2])
+
 
 class SorterTest(unittest.TestCase):
     def groups(self, sorter):
diff --git a/tb/README.rst b/tb/README.rst
index 4d164cd..72b5a59 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,8 +54,8 @@ design starts at a random value.
 Runs
 ----
 
-The eleven runs below take about 27 s of processor time together on the
-gated RTL, of which ``lag_full`` alone takes 9 s for its 450-lag sweep.
+The twelve runs below take about 29 s of processor time together on the
+gated RTL, of which ``lag_full`` alone takes 8 s for its 450-lag sweep.
 
 .. list-table::
    :header-rows: 1
@@ -83,6 +83,13 @@ gated RTL, of which ``lag_full`` alone takes 9 s for its 450-lag sweep.
    * - ``+test=lag_full``
      - ``lag_full``
      - The widest lag window of a mode (TDD extended CP, 0 to 449).
+   * - ``+test=saturation``
+     - ``full_scale``, ``strong_neighbour``
+     - Scores saturated at 2\ :sup:`24` - 1. A cell at full scale, whose
+       lane sum passes 2\ :sup:`33` with its last square, is reported at its
+       own lag. A strong neighbour, whose lane sum passes 2\ :sup:`33` one
+       square earlier, stays ahead of a cell 6 dB weaker on a one-lag window.
+       A score modulo 2\ :sup:`24` would change both results.
    * - ``+test=errors``
      - ``bad_fields``, ``b_first``
      - Each command field out of range followed by a good command that
diff --git a/tb/ncs_tb.sv b/tb/ncs_tb.sv
index 0172b9b..983944d 100644
--- a/tb/ncs_tb.sv
+++ b/tb/ncs_tb.sv
@@ -1526,6 +1526,11 @@ module ncs_tb;
         power_on_reset();
         play_case("lag_full");
       end
+      "saturation": begin
+        power_on_reset();
+        play_case("full_scale");
+        play_case("strong_neighbour");
+      end
       "errors": begin
         power_on_reset();
         res_ready_percent = 50;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5f4a09c..2cdd7df 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -106,7 +106,12 @@ Cases
      - 22,016
      - 1
      - 16
-     - One cell driven far into saturation, so most samples are -128 or 127. Its subframe-0 SSS (group 35, PSS identity 0) has the most levels of magnitude 3 of all 1,008 SSS references, so its energy passes 2**33 and the 24-bit score wraps: the design reports the score modulo 2**24.
+     - One cell driven far into saturation, so most samples are -128 or 127. Its subframe-0 SSS (group 35, PSS identity 0) has the most levels of magnitude 3 of all 1,008 SSS references, so its energy passes 2**33 in both windows at lag 520, where both scores saturate at 2**24 - 1. The cell is reported at that lag, where a score modulo 2**24 would move it to lag 519.
+   * - ``strong_neighbour``
+     - 22,016
+     - 1
+     - 16
+     - A strong neighbour driven into clipping and a cell 6 dB weaker with the same frame timing and PSS identity, on a one-lag window. The strong cell's energy passes 2**33 in both windows, so it is reported first with both scores saturated and the weaker cell second. Both antennas see the strong cell in phase, so I0^2 + Q0^2 + I1^2 alone passes 2**33 and the lane sum overflows before Q1^2 is added. A score modulo 2**24 would leave the strong cell out of the eight reported cells.
    * - ``b_first``
      - 41,216
      - 1
@@ -144,13 +149,21 @@ is captured in the second frame.
 Score range
 -----------
 
-The 24-bit score is bits 32:9 of the antenna-summed energy, taken modulo 2\ :sup:`24`. A lane's
-sum is largest when every sample sits at full scale with the sign of its reference, and then
-reaches 128 times the sum of the reference's level magnitudes. Over all 1,008 SSS references and
-the 4,032 CRS references that the four modes use, that sum is at most 636, so a strong cell can
-take the energy past 2\ :sup:`33`. The cell of ``full_scale`` does, and its score wraps: the
-expected results hold the wrapped value, as the design computes it, and the case records the
-weakness of the plain modulo score.
+The 24-bit score is the antenna-summed energy divided by 2\ :sup:`9`, rounded down and
+saturated at 2\ :sup:`24` - 1. A lane's sum is largest when every sample sits at full scale with
+the sign of its reference, and then reaches 128 times the sum of the reference's level magnitudes.
+Over all 1,008 SSS references and the 4,032 CRS references that the four modes use, that sum is at
+most 636, so a strong cell can take the energy past 2\ :sup:`33`. The cells of ``full_scale`` and
+``strong_neighbour`` do, and their expected results hold saturated scores. The generator checks
+that a score modulo 2\ :sup:`24` would give other results in both cases, so the testbench tells
+the two apart. In ``strong_neighbour`` the modulo score would rank the strong cell below the
+weaker one.
+
+The lane sum adds I0\ :sup:`2`, Q0\ :sup:`2`, I1\ :sup:`2` and Q1\ :sup:`2` in that order. In
+``full_scale`` the second antenna's energy lies in Q1, so the sum passes 2\ :sup:`33` with the
+last square. In ``strong_neighbour`` it lies in I1, so the sum passes 2\ :sup:`33` one square
+earlier, and the overflow must be kept until the score is written. The generator checks the
+second of these.
 
 ECO endpoint cases
 ------------------
