# gate  kind      cells and gates that it connects to
G1      nand2     _067596_ _071757_ G4
G2      nand2     _067598_ u_apb.held_address\\[2\\]$_DFFE_PP_ G4
G3      nand2     _073455_ _079887_ G5
G4      nor2      G1 G2 G6
G5      nor2      G3 _079886_ G6
G6      nand2     G4 G5 G8 G10 G14
G8      mux2      G6 _093747_ u_regs.acknowledge_error$_DFFE_PP_
G9      nand2     _067817_ _071761_ G10
G10     nor2      G6 G9 G11
G17     buffer    u_adapt.u_tap_bank.centre_load\\[1\\]$_DFF_P_
G13     nor2      _065774_ F1
F1      flop      G13 G11
F2      flop      G12 G11 G15
G11     oai21     F2 G10 F1 G12
G12     mux2      u_regs.core_in_reset$_DFF_P_ G11 F2
G14     nor2      G6 _067817_ G16
G15     inverter  F2 G16
G16     mux2      _100727_ G14 G15 u_regs.acknowledge_rdata\\[0\\]$_DFFE_PP_
G18     buffer    input1923 hold5253
