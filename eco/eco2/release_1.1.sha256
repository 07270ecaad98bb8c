4f4dd438012b5be73af38e7d2fc1d7ac4e6fba096ef7859bbd75d420e3172fa6  build/bsm_top/final.v
4080f9a0ff34937198f2985ab580f5ce5174014e53faa7e8441cba02ccc37f8f  build/bsm_top/final.def
2dc979243dcdca4802177a8adcf698f42eb765344da4a8e5621850539b38522a  build/eco1/bsm_carrier/final.v
aae7681aca03914e10af3a623445fd26612578f78b82b3c92980c6ba2de2c020  build/eco1/bsm_carrier/final.def
