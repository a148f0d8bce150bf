module eco_cone (
  input n__04291_,
  input n__10164_,
  input n__10167_,
  input n__10168_,
  input n__10243_,
  input n__10248_,
  input n__11574_,
  input n__11812_,
  input n_ahb_hwdata_5_,
  input n_base__10272_,
  input n_base__10274_,
  input n_base__10275_,
  input n_base__10276_,
  input n_base__10279_,
  input n_base__10290_,
  input n_base_net25946,
  output n_eco_out__10252_,
  output n_eco_out__10255_,
  output n_eco_out__10269_,
  output n_eco_out__11815_
);
  wire n__10244_;
  wire n__10266_;
  wire n__11813_;
  wire n__11814_;
  assign n_eco_out__11815_ = (n__10167_ & n__10266_ & n__11814_) | (n__10167_ & n__11574_);  // _18814_
  assign n__11814_ = !n__11813_;  // _18813_
  assign n__11813_ = (n_ahb_hwdata_5_ & n__10244_ & n__10248_ & n__11812_);  // _18812_
  assign n__10244_ = (n__10243_ & n__10168_ & n__10164_);  // _17243_
  assign n__10266_ = !n__04291_;  // _17265_
  assign n_eco_out__10252_ = (n_base__10275_ & ~(n_base__10274_ & n_base__10276_ & n_base_net25946));  // rebuilt from _10275_
  assign n_eco_out__10255_ = n_base__10279_ | (n_base__10274_ & n_base__10276_ & n_base_net25946);  // rebuilt from _10279_
  assign n_eco_out__10269_ = n_base__10290_ | (n_base__10272_ & ~n__04291_);  // rebuilt from _10290_
endmodule
