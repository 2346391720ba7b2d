# Abstract of acq_bank, written by flow/views.tcl (make views-acq_bank) from build/acq_bank/6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_bank
  FOREIGN acq_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 345.46 BY 690.92 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.8520 ;
    PORT
      LAYER met2 ;
        RECT  81.58 689.92 81.72 690.92 ;
    END
  END clk_core
  PIN ctl_rate_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  38.34 689.92 38.48 690.92 ;
    END
  END ctl_rate_mask[0]
  PIN ctl_rate_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  45.24 689.92 45.38 690.92 ;
    END
  END ctl_rate_mask[1]
  PIN ctl_rate_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  52.6 689.92 52.74 690.92 ;
    END
  END ctl_rate_mask[2]
  PIN ctl_rate_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  59.96 689.92 60.1 690.92 ;
    END
  END ctl_rate_mask[3]
  PIN ctl_rate_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  67.32 689.92 67.46 690.92 ;
    END
  END ctl_rate_mask[4]
  PIN ctl_restart
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  30.98 689.92 31.12 690.92 ;
    END
  END ctl_restart
  PIN drain_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  125.28 689.92 125.42 690.92 ;
    END
  END drain_count[0]
  PIN drain_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  132.64 689.92 132.78 690.92 ;
    END
  END drain_count[1]
  PIN drain_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  140 689.92 140.14 690.92 ;
    END
  END drain_count[2]
  PIN drain_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  147.36 689.92 147.5 690.92 ;
    END
  END drain_count[3]
  PIN drain_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  154.26 689.92 154.4 690.92 ;
    END
  END drain_count[4]
  PIN drain_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  161.62 689.92 161.76 690.92 ;
    END
  END drain_count[5]
  PIN drain_count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  168.98 689.92 169.12 690.92 ;
    END
  END drain_count[6]
  PIN drain_count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  176.34 689.92 176.48 690.92 ;
    END
  END drain_count[7]
  PIN drain_count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  183.7 689.92 183.84 690.92 ;
    END
  END drain_count[8]
  PIN drain_count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  191.06 689.92 191.2 690.92 ;
    END
  END drain_count[9]
  PIN drain_hyp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  197.96 689.92 198.1 690.92 ;
    END
  END drain_hyp[0]
  PIN drain_hyp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  205.32 689.92 205.46 690.92 ;
    END
  END drain_hyp[1]
  PIN drain_hyp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  212.68 689.92 212.82 690.92 ;
    END
  END drain_hyp[2]
  PIN drain_hyp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  220.04 689.92 220.18 690.92 ;
    END
  END drain_hyp[3]
  PIN drain_hyp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  227.4 689.92 227.54 690.92 ;
    END
  END drain_hyp[4]
  PIN drain_hyp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  234.3 689.92 234.44 690.92 ;
    END
  END drain_hyp[5]
  PIN drain_hyp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  241.66 689.92 241.8 690.92 ;
    END
  END drain_hyp[6]
  PIN drain_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  117.92 689.92 118.06 690.92 ;
    END
  END drain_last
  PIN drain_overrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  256.38 689.92 256.52 690.92 ;
    END
  END drain_overrun
  PIN drain_pending
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  249.02 689.92 249.16 690.92 ;
    END
  END drain_pending
  PIN drain_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  103.66 689.92 103.8 690.92 ;
    END
  END drain_req
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  111.02 689.92 111.16 690.92 ;
    END
  END drain_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  88.94 689.92 89.08 690.92 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 2.6535 ;
    PORT
      LAYER met2 ;
        RECT  270.64 689.92 270.78 690.92 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  285.36 689.92 285.5 690.92 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  292.72 689.92 292.86 690.92 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  300.08 689.92 300.22 690.92 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  306.98 689.92 307.12 690.92 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  314.34 689.92 314.48 690.92 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  321.7 689.92 321.84 690.92 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  329.06 689.92 329.2 690.92 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met2 ;
        RECT  336.42 689.92 336.56 690.92 ;
    END
  END scan_out[3]
  PIN sym_sign_i
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  16.26 689.92 16.4 690.92 ;
    END
  END sym_sign_i
  PIN sym_sign_q
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  23.62 689.92 23.76 690.92 ;
    END
  END sym_sign_q
  PIN sym_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT  8.9 689.92 9.04 690.92 ;
    END
  END sym_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  278 689.92 278.14 690.92 ;
    END
  END test_mode
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  322.12 5.2 323.72 685.68 ;
        RECT  294.52 5.2 296.12 685.68 ;
        RECT  266.92 5.2 268.52 685.68 ;
        RECT  239.32 5.2 240.92 685.68 ;
        RECT  211.72 5.2 213.32 685.68 ;
        RECT  184.12 5.2 185.72 685.68 ;
        RECT  156.52 5.2 158.12 685.68 ;
        RECT  128.92 5.2 130.52 685.68 ;
        RECT  101.32 5.2 102.92 685.68 ;
        RECT  73.72 5.2 75.32 685.68 ;
        RECT  46.12 5.2 47.72 685.68 ;
        RECT  18.52 5.2 20.12 685.68 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  335.92 5.2 337.52 685.68 ;
        RECT  308.32 5.2 309.92 685.68 ;
        RECT  280.72 5.2 282.32 685.68 ;
        RECT  253.12 5.2 254.72 685.68 ;
        RECT  225.52 5.2 227.12 685.68 ;
        RECT  197.92 5.2 199.52 685.68 ;
        RECT  170.32 5.2 171.92 685.68 ;
        RECT  142.72 5.2 144.32 685.68 ;
        RECT  115.12 5.2 116.72 685.68 ;
        RECT  87.52 5.2 89.12 685.68 ;
        RECT  59.92 5.2 61.52 685.68 ;
        RECT  32.32 5.2 33.92 685.68 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER pwell ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER li1 ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER met1 ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER met2 ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER met3 ;
     RECT  5.22 5.2 340.24 690.92 ;
    LAYER met4 ;
     RECT  5.22 5.2 340.24 690.92 ;
  END
END acq_bank
END LIBRARY
