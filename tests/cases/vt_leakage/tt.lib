library (case_tt) {
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  cell (SDFHx1_ASAP7_75t_L) {
    cell_leakage_power : 4000;
  }
  cell (SDFHx1_ASAP7_75t_R) {
    cell_leakage_power : 500;
  }
  cell (SDFHx1_ASAP7_75t_SL) {
    cell_leakage_power : 30000;
  }
  cell (ICGx1_ASAP7_75t_L) {
    cell_leakage_power : 2000;
  }
  cell (ICGx1_ASAP7_75t_R) {
    cell_leakage_power : 300;
  }
  cell (ICGx1_ASAP7_75t_SL) {
    cell_leakage_power : 15000;
  }
  cell (BUFx2_ASAP7_75t_L) {
    cell_leakage_power : 1000;
  }
  cell (BUFx2_ASAP7_75t_R) {
    cell_leakage_power : 200;
  }
  cell (BUFx2_ASAP7_75t_SL) {
    cell_leakage_power : 8000;
  }
  cell (AND2x2_ASAP7_75t_L) {
    leakage_power () {
      value : 1000;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      when : "(A * B)";
      related_pg_pin : VSS;
    }
    leakage_power () {
      value : 2000;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    leakage_power () {
      value : 200;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 400;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (AND2x2_ASAP7_75t_SL) {
    leakage_power () {
      value : 10000;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 14000;
      when : "(!A * !B)";
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    leakage_power () {
      value : 10000;
      when : "A";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 20000;
      when : "!A";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 800;
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    leakage_power () {
      value : 100;
      related_pg_pin : VDD;
    }
  }
  cell (INVx1_ASAP7_75t_SL) {
    leakage_power () {
      value : 6000;
      related_pg_pin : VDD;
    }
  }
}
