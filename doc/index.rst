Kurume-RBM
==========

Kurume-RBM is the retransmit buffer manager of our multi-plane RDMA NIC. It
keeps every sent and unacknowledged descriptor in banked SRAM, linked in PSN
order for each flow and plane, frees entries on cumulative ACKs, replays lists
on request and moves a failed plane's entries to the surviving planes.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   protocol_models
   design_review
   integration
   releases
