1cfa46dc3b02bd856fcd71fe99a2e44ed82a50b81e1a157c4630604735a89f31  6_final.odb
bc4536c4a86754299c682c3a6ff18348e849e37169d652e6d6ced80ea3a9baa7  6_final.sdc
77fd0f2af958a49a772f350d14f6cd6936ab65de86bf98a759be8ea61649824a  6_final.def
3d2dc69212989e3990153e582ca6a5ed59ef33fedea9aab6d7507b40d8a15ea5  6_final.v
5a7f3aed6ef8ed0cc4039dc0059313116da6eee4f2f01664d5451dfa800a52a4  6_1_fill.odb
bc4536c4a86754299c682c3a6ff18348e849e37169d652e6d6ced80ea3a9baa7  6_1_fill.sdc
