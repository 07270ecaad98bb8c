fecf52b32a8d6c611032aacf59ceba9f06e99ddcbc31b2826fde4c065588c6f4  build/bsm_carrier/final.v
9d2f5e7b4a58b9f63251d496bfa003bda71cb4987d3675e8ce90cd63c3a63e57  build/bsm_carrier/final.def
4f4dd438012b5be73af38e7d2fc1d7ac4e6fba096ef7859bbd75d420e3172fa6  build/bsm_top/final.v
4080f9a0ff34937198f2985ab580f5ce5174014e53faa7e8441cba02ccc37f8f  build/bsm_top/final.def
