# ============================================================================
# masks.txt
# Layers whose masks the partition change alters
# ============================================================================

# One layer a line, by the name in the kit's layer properties or as
# number/datatype. A bare name stands for its drawing datatype. Metal1 is
# not listed: its shapes may change only inside existing pin metal, at an
# XOR area of 0.
Via1      # 19/0
Metal2    # 10/0
Via2      # 29/0
Metal3    # 30/0
