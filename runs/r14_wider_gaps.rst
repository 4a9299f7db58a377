Wider gaps (r14)
================

After the gap budget was corrected to count met2 and met4 tracks (it had
counted li1 in place of met4 and overstated the tracks by half), gap 1 at 44
um carried 70, 77 and 87% of its tracks at the three rows in r12. We widened
it step by step:

============ ========== ============================== =================
Run          Gap 1 (um) Nets crossing rows 1, 2, 3     Short gcell edges
============ ========== ============================== =================
r12          43.7       88, 109, 97 of 126             2
r13          57.5       78, 147, 138 of 166            12
r14          71.3       87, 184, 173 of 206            8
============ ========== ============================== =================

Each step drew more nets into gap 1, so its share stayed between 87 and 89%
at the middle row. Every bank reads at port 1 and writes at port 0, on the
two sides of its own row, and its scatter lane sends about 80 nets across
that row. Gap 1 lies between the two macros of banks 0, 1 and 2, so it is
the shortest crossing for all three lanes, and the router also moves nets
there from the west column once the gap has room. The gaps also take open
area from the placement, and with each widening the west column and the
south-east slot went closer to 60%.

We went back to gaps of about 50 and 56 um. The budget at gap 1 is an open
point for the detailed route.
