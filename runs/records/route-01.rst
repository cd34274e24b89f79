route-01: first clock tree and route
====================================

The first run through the clock tree and routing set a buffer distance for the clk tree,
as the platform's notes suggest for the root. The tree builder then put 3,643 buffers in
44 levels, with 3.3 to 4.0 ns of insertion delay, and the design filled 62% of the free
core. Setup read +0.37 ns at global route, so the run was not a timing failure, but the
insertion delay ate the forwarded-clock and port budgets and the area was out of line.

The buffer distance was dropped, and the tree is built with the cluster size limit of
eight alone, which IHP's fanout limit needs. The next run had a tree of normal depth.
