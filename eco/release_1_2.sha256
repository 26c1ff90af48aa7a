37e02c55881293b0cbebec4a463115643aa1e079d9202fa60e45823caf757e4e  6_final.odb
2a61fbb52263921664a57eb0a383755f2f87e92e45709b85840eff6e6678011c  6_final.sdc
0e9992488465da2363f84f41bdc5dd1919e162ae2f7da98c6157942e9f8a07d8  6_final.def
9c1801b90d7a482e7dffb8e01a24ad4c1204f3ed02d2f085e4f9275bf2a7ab9d  6_final.v
