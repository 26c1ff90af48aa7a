54aa8ae1f34653854f905cf713602c0980d80ff6686d7fb0db336d4969e9ca74  6_final.gds
