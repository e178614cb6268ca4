signoff-16: the trunk retry, without the trunk set aside in the ECO
===================================================================

``make signoff`` in a clean clone of commit 9c1cb42, on 15 cores with back-end stages on 12 threads. The build passed in 6,984 s. The trunk step routed all 660 trunk nets with 0 router violations, so the retry over the box of a net's pins was not needed. The summary's steps that finished passed (four-state, clock, floorplan, scan, hand-off) except the rule report, which counted 55 trunk shapes below Metal4 (Metal2 165.8 um, Metal3 120.9 um outside pin access), on trunk nets whose wires the first ECO pass's antenna repair had taken and that the ECO routed again below Metal4, as in route-7. The machine was shut down while the sign-off command ran its DRC, so the run has no verdict and its logs are lost; these figures were read from the run's logs before then. The fix, setting the trunk's wires aside in every antenna repair (commits 9e0baf2 and 0158076), was first built in signoff-17.
