167c51dfda1e07f44ab504cfd522c974e3bc52c50b227f1fd4e85a0a80d16d5f  6_final.gds
