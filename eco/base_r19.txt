# Release 2.0's routed layout as its release run r19 built it at commit
# 46e5803, against which make metal-record holds the rebuilt base
sha256 00e5cf82d7e9d8bc2cd8f04bbbc6854b39abc7f18551aee5fea0008b0f89edab
cells 416950
nets 69837
wire_um 660548.1
gate repair_routed_gate: PASS setup 47.3 >= 40 (slow), hold 12.3 >= 10 (fast) ps, 1645 hold cells
