Specification
=============

Euclase-RCE scores particle poses against a laser scan for the localization of a warehouse robot. For every particle and beam it traces the beam through a 128 x 128 distance map by sphere tracing, looks up the log-likelihood of the measured range given the traced one, and adds it to the particle's log-weight. It is built in IHP SG13G2 at 118 MHz (8.47 ns) as two levels. The hardened partition ``raycast_partition`` holds four trace lanes and a full replica of the map, and is placed four times. The top ``raycast_top`` holds the loader, the beam dispatcher, the scorer, the register ring node and the spine SRAMs. Ports and registers are given in the interface note.

Function
--------

Map and numbers
~~~~~~~~~~~~~~~

The map has 128 x 128 cells of 10 cm. Each cell holds its clearance, the distance to the nearest obstacle in quarter cells (0 to 255). Positions are unsigned cells with 7 fraction bits (14 bits, 0 to 127.99). Directions are signed with 11 fraction bits (12 bits). Ranges are unsigned quarter cells (10 bits, 0 to 1,023).

Beam job
~~~~~~~~

The dispatcher forms the job of particle p and beam b from the pose (x, y, heading), the beam's measured range r and the direction table:

#. angle = heading + BEAM_ANGLE.start + b x BEAM_ANGLE.increment, modulo 65,536.
#. quadrant = angle[15:14], entry e = angle[13:6]. The table gives c = cos and s = sin of e x 90/256 degrees (0 to 2,048).
#. (dx, dy) is (c, s) in quadrant 0, (-s, c) in 1, (-c, -s) in 2 and (s, -c) in 3. A component of +2,048 is saturated to +2,047. -2,048 is kept.
#. The measured range is r saturated to 1,023.

Angles finer than 90/256 degrees are dropped, so 1,024 directions are distinct over a turn. A 360-beam scan at one degree therefore gets 360 distinct directions.

Trace
~~~~~

A lane keeps the position (x, y) and the distance travelled t, which starts at 0. Each step reads the clearance c of the cell (x[13:7], y[13:7]) and then:

#. If c < 4, the beam stops with reason hit and expected range t.
#. Otherwise t' = t + c, x' = x + floor(c x dx / 64) and y' = y + floor(c x dy / 64), computed without overflow.
#. If t' >= MAX_RANGE, the beam stops with reason maximum range and expected range MAX_RANGE.
#. Otherwise, if x' or y' lies outside 0 to 16,383, the beam stops with reason off map and expected range MAX_RANGE.
#. Otherwise the next step starts from (x', y', t').

A beam that starts in an obstacle stops at its first step with expected range 0. Since every step adds at least 4 to t, a trace ends within 256 steps.

Score
~~~~~

The scorer takes the measured range m and the expected range e of each result and reads a 16-bit signed entry of the 64-entry likelihood table at index i:

- i = 63 if m >= MAX_RANGE (the sensor saw nothing within range).
- Otherwise d = m - e in quarter cells, q = floor(d / 4) clamped to -31 to 31, and i = q + 31.

The entry is sign-extended to 32 bits and added to the particle's log-weight, wrapping at 32 bits. The stop reason is reported but does not enter the score. The table is loaded by the host, typically with the logarithm of a mixture of a hit model around d = 0, a short-reading term for d < 0, a random term, and the maximum-range term in entry 63.
