library (case_ss) {
  leakage_power_unit : "1uW";
  nom_voltage : 0.63;
  cell (SDFHx1_ASAP7_75t_L) {
    cell_leakage_power : 40;
  }
  cell (SDFHx1_ASAP7_75t_R) {
    cell_leakage_power : 5;
  }
  cell (SDFHx1_ASAP7_75t_SL) {
    cell_leakage_power : 300;
  }
  cell (ICGx1_ASAP7_75t_L) {
    cell_leakage_power : 20;
  }
  cell (ICGx1_ASAP7_75t_R) {
    cell_leakage_power : 3;
  }
  cell (ICGx1_ASAP7_75t_SL) {
    cell_leakage_power : 150;
  }
  cell (TIELOx1_ASAP7_75t_L) {
    cell_leakage_power : 1;
  }
  cell (TIELOx1_ASAP7_75t_R) {
    cell_leakage_power : 0.5;
  }
  cell (TIELOx1_ASAP7_75t_SL) {
    cell_leakage_power : 12;
  }
  cell (BUFx2_ASAP7_75t_L) {
    cell_leakage_power : 10;
  }
  cell (BUFx2_ASAP7_75t_R) {
    cell_leakage_power : 2;
  }
  cell (BUFx2_ASAP7_75t_SL) {
    cell_leakage_power : 80;
  }
  cell (AND2x2_ASAP7_75t_L) {
    leakage_power () {
      value : 10;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      when : "(A * B)";
      related_pg_pin : VSS;
    }
    leakage_power () {
      value : 20;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    leakage_power () {
      value : 2;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 4;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (AND2x2_ASAP7_75t_SL) {
    leakage_power () {
      value : 100;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 140;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    leakage_power () {
      value : 100;
      when : "A";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 200;
      when : "!A";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 8;
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    leakage_power () {
      value : 1;
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_SL) {
    leakage_power () {
      value : 60;
      related_pg_pin : VDD;
    }
  }
}
