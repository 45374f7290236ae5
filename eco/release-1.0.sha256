42a025469c8b45473f2ddb8824262d531d878aeddd3e78cabcfaff419db67a9c  build/flow/1_synth.v
68caa6875e8cd4e22d5f8aa083e050c5e02c6bf5a019e406b9b346cd0d0e0e5c  build/flow/11_route_detail.def
14913c6a77fa85550bc2c3e15ac6ecc016926e6db8347dbb3f72ccfb6beef410  build/flow/12_fill.def
a9aa373734b03b0caab74458e2c9d7b5b0483fcdb34fa02f3a8fd4c7931085ce  build/flow/base.gds
