diff --git a/model/rsc_model.py b/model/rsc_model.py
index 6c37164..b414530 100644
--- a/model/rsc_model.py
+++ b/model/rsc_model.py
@@ -12,6 +12,17 @@ ENTRIES = 12
 GYRO_BEAT_CYCLES = 10000
 GYRO_TIMEOUT_CYCLES = 16384
 
+# Lag bound
+# A pose that the next row waits for while the input is held, or between
+# frames, falls back at most LAG_BOUND_CYCLES after the later of the last
+# cycle before that wait in which the FIFO held a beat and the wait's first
+# such cycle, however the beats come. The pose is written at most
+# FORMING_CYCLES later: up to five cycles to close a beat taken just before
+# the flag rose, one in CHECK, nine in COMPUTE and the write. A lagging
+# stream's beats that wait in the FIFO meanwhile are taken for later groups.
+LAG_BOUND_CYCLES = GYRO_TIMEOUT_CYCLES + 2
+FORMING_CYCLES = 15
+
 MASK32 = 0xFFFFFFFF
 
 
@@ -153,6 +164,7 @@ class Integrator:
         self.fallbacks = 0
         self.exact_ends = 0
         self.held_frames = 0
+        self.lag_fallbacks = 0
 
     def restart(self, beats, old_frames=0):
         """Gyro reset: time starts again at 0 with rates 0.
@@ -186,6 +198,22 @@ class Integrator:
                           for a, r in zip(self.start_angle, self.rates)]
         return True
 
+    def lag_angle(self, time, taken):
+        """Angle of a lag fallback after `taken` beats of the stream.
+
+        The beats that have arrived beyond `taken` wait in the FIFO, so the
+        pose is extrapolated from the current beat, as at a stop.
+        """
+        arrived = self.available
+        self.available = min(arrived, taken)
+        fallbacks = self.fallbacks
+        angle = self.angle(time)
+        if self.fallbacks == fallbacks:
+            raise ValueError(f"beat {self.index} covers time {time}, no lag fallback")
+        self.lag_fallbacks += 1
+        self.available = arrived
+        return angle
+
     def angle(self, time):
         if self.held_frames:
             return list(self.start_angle)
@@ -216,12 +244,15 @@ def pose(config, reference, angle, stats=None):
     return (h00, h01, h02, h10, h11, h12, h20, h21)
 
 
-def frame_poses(config, integrator, stats=None, restart=None, arrivals=None):
+def frame_poses(config, integrator, stats=None, restart=None, arrivals=None,
+                lags=None):
     """Poses of one frame's groups.
 
     `restart` is (group, beats, old_frames) for a gyro reset that restarts
     the integrator ahead of that group. `arrivals` maps a group to the beats
-    that had arrived when it was formed, counted after any restart.
+    that had arrived when it was formed, counted after any restart. `lags`
+    maps a group that falls back under the lag bound to the beats taken
+    before its fallback. The beats after them stay for later groups.
     """
     groups = (config.height + 1) // 2
     poses = []
@@ -232,7 +263,10 @@ def frame_poses(config, integrator, stats=None, restart=None, arrivals=None):
         if arrivals and g in arrivals:
             integrator.available = arrivals[g]
         time = (config.frame_start + 2 * g * config.row_time) & MASK32
-        angle = integrator.angle(time)
+        if lags and g in lags:
+            angle = integrator.lag_angle(time, lags[g])
+        else:
+            angle = integrator.angle(time)
         if reference is None:
             reference = angle
         poses.append(pose(config, reference, angle, stats))
@@ -369,7 +403,7 @@ def output_beats(config, pixels):
 
 
 def run(beats, integrator, entries=ENTRIES, stats=None, restarts=None,
-        arrivals=None):
+        arrivals=None, lags=None):
     """Return (config, output pixels) for each complete input frame.
 
     `restarts` maps a frame index to the gyro stream that a gyro reset starts
@@ -379,7 +413,9 @@ def run(beats, integrator, entries=ENTRIES, stats=None, restarts=None,
     `arrivals` maps a frame index to the number of beats that had arrived
     when that frame's poses were formed, for a stream that stops and starts
     again. A key (frame, group) sets the number from that group of the
-    frame on, for a stream that restarts in mid-frame.
+    frame on, for a stream that restarts in mid-frame. `lags` maps
+    (frame, group) to the beats taken before that group falls back under
+    the lag bound, for a stream whose beats keep coming but lag the rows.
     """
     frames, _ = parse_input(beats)
     results = []
@@ -393,7 +429,10 @@ def run(beats, integrator, entries=ENTRIES, stats=None, restarts=None,
             integrator.available = arrivals[index]
         groups = {key[1]: count for key, count in (arrivals or {}).items()
                   if isinstance(key, tuple) and key[0] == index}
-        poses = frame_poses(frame.config, integrator, stats, restart, groups)
+        lagging = {key[1]: taken for key, taken in (lags or {}).items()
+                   if key[0] == index}
+        poses = frame_poses(frame.config, integrator, stats, restart, groups,
+                            lagging)
         results.append((frame.config,
                         correct_frame(frame, poses, entries, stats)))
     return results
