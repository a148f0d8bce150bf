module eco_cone(n__04291_, n__10164_, n__10167_, n__10168_, n__10243_, n__10248_, n__11574_, n__11812_,
    n_ahb_hwdata_5_, n_base__10272_, n_base__10274_, n_base__10275_, n_base__10276_, n_base__10279_, n_base__10290_, n_base_net25946,
    n_eco_out__10252_, n_eco_out__10255_, n_eco_out__10269_, n_eco_out__11815_);
  input n__04291_;
  input n__10164_;
  input n__10167_;
  input n__10168_;
  input n__10243_;
  input n__10248_;
  input n__11574_;
  input n__11812_;
  input n_ahb_hwdata_5_;
  input n_base__10272_;
  input n_base__10274_;
  input n_base__10275_;
  input n_base__10276_;
  input n_base__10279_;
  input n_base__10290_;
  input n_base_net25946;
  output n_eco_out__10252_;
  output n_eco_out__10255_;
  output n_eco_out__10269_;
  output n_eco_out__11815_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  INVx1_ASAP7_75t_R _09_ (
    .Y(_01_),
    .A(n_base__10275_)
  );
  NAND2x1_ASAP7_75t_R _10_ (
    .Y(_02_),
    .A(n_ahb_hwdata_5_),
    .B(n__10164_)
  );
  NAND2x1_ASAP7_75t_R _11_ (
    .Y(_03_),
    .A(n__10248_),
    .B(n__11812_)
  );
  NOR2x1_ASAP7_75t_R _12_ (
    .Y(_04_),
    .A(_02_),
    .B(_03_)
  );
  AO32x1_ASAP7_75t_R _13_ (
    .Y(_05_),
    .A1(_04_),
    .A2(n__10168_),
    .A3(n__10243_),
    .B1(n__04291_),
    .B2(n__04291_)
  );
  INVx1_ASAP7_75t_R _14_ (
    .Y(_06_),
    .A(_05_)
  );
  AO32x1_ASAP7_75t_R _15_ (
    .Y(_07_),
    .A1(n_base_net25946),
    .A2(n_base__10274_),
    .A3(n_base__10276_),
    .B1(_01_),
    .B2(_01_)
  );
  INVx1_ASAP7_75t_R _16_ (
    .Y(n_eco_out__10252_),
    .A(_07_)
  );
  AO32x1_ASAP7_75t_R _17_ (
    .Y(n_eco_out__10255_),
    .A1(n_base_net25946),
    .A2(n_base__10274_),
    .A3(n_base__10276_),
    .B1(n_base__10279_),
    .B2(n_base__10279_)
  );
  INVx1_ASAP7_75t_R _18_ (
    .Y(_08_),
    .A(n__04291_)
  );
  AO21x1_ASAP7_75t_R _19_ (
    .Y(n_eco_out__10269_),
    .A1(n_base__10272_),
    .A2(_08_),
    .B(n_base__10290_)
  );
  AO32x1_ASAP7_75t_R _20_ (
    .Y(n_eco_out__11815_),
    .A1(n__10167_),
    .A2(n__11574_),
    .A3(n__11574_),
    .B1(n__10167_),
    .B2(_06_)
  );
endmodule
