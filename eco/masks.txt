# Layers that the release 1.4 change of the channel partition may alter,
# one a line, by the name in the kit's layer properties or as
# number/datatype. A bare name stands for its drawing datatype.
Metal1    # 8/0
Via1      # 19/0
Metal2    # 10/0
Via2      # 29/0
Metal3    # 30/0
