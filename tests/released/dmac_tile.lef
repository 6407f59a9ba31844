# Release 1.1's dmac_tile abstract as R39 rebuilt it from that release's commit, without the writer's header line
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dmac_tile
  FOREIGN dmac_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 137.052 BY 97.74 ;
  PIN bc_a_col[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 97.656 31.08 97.74 ;
    END
  END bc_a_col[0]
  PIN bc_a_col[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.248 97.656 31.272 97.74 ;
    END
  END bc_a_col[1]
  PIN bc_a_col[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.44 97.656 31.464 97.74 ;
    END
  END bc_a_col[2]
  PIN bc_a_col[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.632 97.656 31.656 97.74 ;
    END
  END bc_a_col[3]
  PIN bc_a_col[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 97.656 31.848 97.74 ;
    END
  END bc_a_col[4]
  PIN bc_a_col[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.016 97.656 32.04 97.74 ;
    END
  END bc_a_col[5]
  PIN bc_a_col[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 97.656 32.232 97.74 ;
    END
  END bc_a_col[6]
  PIN bc_a_col[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 97.656 32.424 97.74 ;
    END
  END bc_a_col[7]
  PIN bc_a_delta[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 97.656 32.616 97.74 ;
    END
  END bc_a_delta[0]
  PIN bc_a_delta[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 97.656 32.808 97.74 ;
    END
  END bc_a_delta[1]
  PIN bc_a_delta[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 97.656 33 97.74 ;
    END
  END bc_a_delta[2]
  PIN bc_a_delta[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.168 97.656 33.192 97.74 ;
    END
  END bc_a_delta[3]
  PIN bc_a_delta[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 97.656 33.384 97.74 ;
    END
  END bc_a_delta[4]
  PIN bc_a_delta[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.552 97.656 33.576 97.74 ;
    END
  END bc_a_delta[5]
  PIN bc_a_delta[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.744 97.656 33.768 97.74 ;
    END
  END bc_a_delta[6]
  PIN bc_a_delta[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 97.656 33.96 97.74 ;
    END
  END bc_a_delta[7]
  PIN bc_a_delta[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 97.656 34.152 97.74 ;
    END
  END bc_a_delta[8]
  PIN bc_a_pos[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 97.656 29.544 97.74 ;
    END
  END bc_a_pos[0]
  PIN bc_a_pos[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 97.656 29.736 97.74 ;
    END
  END bc_a_pos[1]
  PIN bc_a_pos[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 97.656 29.928 97.74 ;
    END
  END bc_a_pos[2]
  PIN bc_a_pos[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.096 97.656 30.12 97.74 ;
    END
  END bc_a_pos[3]
  PIN bc_a_pos[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 97.656 30.312 97.74 ;
    END
  END bc_a_pos[4]
  PIN bc_a_pos[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 97.656 30.504 97.74 ;
    END
  END bc_a_pos[5]
  PIN bc_a_pos[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 97.656 30.696 97.74 ;
    END
  END bc_a_pos[6]
  PIN bc_a_pos[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.864 97.656 30.888 97.74 ;
    END
  END bc_a_pos[7]
  PIN bc_a_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 97.656 29.352 97.74 ;
    END
  END bc_a_valid
  PIN bc_b_col[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 97.656 104.616 97.74 ;
    END
  END bc_b_col[0]
  PIN bc_b_col[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.784 97.656 104.808 97.74 ;
    END
  END bc_b_col[1]
  PIN bc_b_col[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 97.656 105 97.74 ;
    END
  END bc_b_col[2]
  PIN bc_b_col[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.168 97.656 105.192 97.74 ;
    END
  END bc_b_col[3]
  PIN bc_b_col[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 97.656 105.384 97.74 ;
    END
  END bc_b_col[4]
  PIN bc_b_col[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 97.656 105.576 97.74 ;
    END
  END bc_b_col[5]
  PIN bc_b_col[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.744 97.656 105.768 97.74 ;
    END
  END bc_b_col[6]
  PIN bc_b_col[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.936 97.656 105.96 97.74 ;
    END
  END bc_b_col[7]
  PIN bc_b_delta[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.864 97.656 102.888 97.74 ;
    END
  END bc_b_delta[0]
  PIN bc_b_delta[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.056 97.656 103.08 97.74 ;
    END
  END bc_b_delta[1]
  PIN bc_b_delta[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 97.656 103.272 97.74 ;
    END
  END bc_b_delta[2]
  PIN bc_b_delta[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.44 97.656 103.464 97.74 ;
    END
  END bc_b_delta[3]
  PIN bc_b_delta[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 97.656 103.656 97.74 ;
    END
  END bc_b_delta[4]
  PIN bc_b_delta[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 97.656 103.848 97.74 ;
    END
  END bc_b_delta[5]
  PIN bc_b_delta[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.016 97.656 104.04 97.74 ;
    END
  END bc_b_delta[6]
  PIN bc_b_delta[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.208 97.656 104.232 97.74 ;
    END
  END bc_b_delta[7]
  PIN bc_b_delta[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 97.656 104.424 97.74 ;
    END
  END bc_b_delta[8]
  PIN bc_b_pos[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 97.656 106.152 97.74 ;
    END
  END bc_b_pos[0]
  PIN bc_b_pos[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 97.656 106.344 97.74 ;
    END
  END bc_b_pos[1]
  PIN bc_b_pos[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.512 97.656 106.536 97.74 ;
    END
  END bc_b_pos[2]
  PIN bc_b_pos[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 97.656 106.728 97.74 ;
    END
  END bc_b_pos[3]
  PIN bc_b_pos[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.896 97.656 106.92 97.74 ;
    END
  END bc_b_pos[4]
  PIN bc_b_pos[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 97.656 107.112 97.74 ;
    END
  END bc_b_pos[5]
  PIN bc_b_pos[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.28 97.656 107.304 97.74 ;
    END
  END bc_b_pos[6]
  PIN bc_b_pos[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.472 97.656 107.496 97.74 ;
    END
  END bc_b_pos[7]
  PIN bc_b_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.664 97.656 107.688 97.74 ;
    END
  END bc_b_valid
  PIN cfg_clear_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.936 97.656 57.96 97.74 ;
    END
  END cfg_clear_row[0]
  PIN cfg_clear_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 97.656 58.152 97.74 ;
    END
  END cfg_clear_row[1]
  PIN cfg_clear_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 97.656 58.344 97.74 ;
    END
  END cfg_clear_row[2]
  PIN cfg_clear_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.512 97.656 58.536 97.74 ;
    END
  END cfg_clear_row[3]
  PIN cfg_clear_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.704 97.656 58.728 97.74 ;
    END
  END cfg_clear_row[4]
  PIN cfg_clear_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.896 97.656 58.92 97.74 ;
    END
  END cfg_clear_row[5]
  PIN cfg_clear_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.792 97.656 75.816 97.74 ;
    END
  END cfg_clear_valid
  PIN cfg_ro_pos[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.576 97.656 66.6 97.74 ;
    END
  END cfg_ro_pos[0]
  PIN cfg_ro_pos[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 97.656 66.792 97.74 ;
    END
  END cfg_ro_pos[1]
  PIN cfg_ro_pos[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 97.656 66.984 97.74 ;
    END
  END cfg_ro_pos[2]
  PIN cfg_ro_pos[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.152 97.656 67.176 97.74 ;
    END
  END cfg_ro_pos[3]
  PIN cfg_ro_pos[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 97.656 67.368 97.74 ;
    END
  END cfg_ro_pos[4]
  PIN cfg_ro_pos[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 97.656 67.56 97.74 ;
    END
  END cfg_ro_pos[5]
  PIN cfg_ro_pos[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.728 97.656 67.752 97.74 ;
    END
  END cfg_ro_pos[6]
  PIN cfg_ro_pos[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 97.656 67.944 97.74 ;
    END
  END cfg_ro_pos[7]
  PIN cfg_ro_shift[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.104 97.656 73.128 97.74 ;
    END
  END cfg_ro_shift[0]
  PIN cfg_ro_shift[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 97.656 73.32 97.74 ;
    END
  END cfg_ro_shift[1]
  PIN cfg_ro_shift[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.488 97.656 73.512 97.74 ;
    END
  END cfg_ro_shift[2]
  PIN cfg_ro_shift[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.68 97.656 73.704 97.74 ;
    END
  END cfg_ro_shift[3]
  PIN cfg_ro_shift[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 97.656 73.896 97.74 ;
    END
  END cfg_ro_shift[4]
  PIN cfg_ro_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.656 97.656 64.68 97.74 ;
    END
  END cfg_ro_valid
  PIN cfg_wr_col[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.088 97.656 59.112 97.74 ;
    END
  END cfg_wr_col[0]
  PIN cfg_wr_col[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 97.656 59.304 97.74 ;
    END
  END cfg_wr_col[1]
  PIN cfg_wr_col[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.472 97.656 59.496 97.74 ;
    END
  END cfg_wr_col[2]
  PIN cfg_wr_col[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 97.656 59.688 97.74 ;
    END
  END cfg_wr_col[3]
  PIN cfg_wr_col[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 97.656 59.88 97.74 ;
    END
  END cfg_wr_col[4]
  PIN cfg_wr_col[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 97.656 60.072 97.74 ;
    END
  END cfg_wr_col[5]
  PIN cfg_wr_col[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.24 97.656 60.264 97.74 ;
    END
  END cfg_wr_col[6]
  PIN cfg_wr_col[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.432 97.656 60.456 97.74 ;
    END
  END cfg_wr_col[7]
  PIN cfg_wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.632 97.656 79.656 97.74 ;
    END
  END cfg_wr_data[0]
  PIN cfg_wr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.552 97.656 81.576 97.74 ;
    END
  END cfg_wr_data[10]
  PIN cfg_wr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.744 97.656 81.768 97.74 ;
    END
  END cfg_wr_data[11]
  PIN cfg_wr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.936 97.656 81.96 97.74 ;
    END
  END cfg_wr_data[12]
  PIN cfg_wr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.128 97.656 82.152 97.74 ;
    END
  END cfg_wr_data[13]
  PIN cfg_wr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 97.656 82.344 97.74 ;
    END
  END cfg_wr_data[14]
  PIN cfg_wr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 97.656 82.536 97.74 ;
    END
  END cfg_wr_data[15]
  PIN cfg_wr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 97.656 82.728 97.74 ;
    END
  END cfg_wr_data[16]
  PIN cfg_wr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.896 97.656 82.92 97.74 ;
    END
  END cfg_wr_data[17]
  PIN cfg_wr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 97.656 83.112 97.74 ;
    END
  END cfg_wr_data[18]
  PIN cfg_wr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.28 97.656 83.304 97.74 ;
    END
  END cfg_wr_data[19]
  PIN cfg_wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.824 97.656 79.848 97.74 ;
    END
  END cfg_wr_data[1]
  PIN cfg_wr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.472 97.656 83.496 97.74 ;
    END
  END cfg_wr_data[20]
  PIN cfg_wr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.664 97.656 83.688 97.74 ;
    END
  END cfg_wr_data[21]
  PIN cfg_wr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 97.656 83.88 97.74 ;
    END
  END cfg_wr_data[22]
  PIN cfg_wr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 97.656 84.072 97.74 ;
    END
  END cfg_wr_data[23]
  PIN cfg_wr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 97.656 84.264 97.74 ;
    END
  END cfg_wr_data[24]
  PIN cfg_wr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.432 97.656 84.456 97.74 ;
    END
  END cfg_wr_data[25]
  PIN cfg_wr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 97.656 84.648 97.74 ;
    END
  END cfg_wr_data[26]
  PIN cfg_wr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 97.656 84.84 97.74 ;
    END
  END cfg_wr_data[27]
  PIN cfg_wr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 97.656 85.032 97.74 ;
    END
  END cfg_wr_data[28]
  PIN cfg_wr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.2 97.656 85.224 97.74 ;
    END
  END cfg_wr_data[29]
  PIN cfg_wr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 97.656 80.04 97.74 ;
    END
  END cfg_wr_data[2]
  PIN cfg_wr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.392 97.656 85.416 97.74 ;
    END
  END cfg_wr_data[30]
  PIN cfg_wr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.584 97.656 85.608 97.74 ;
    END
  END cfg_wr_data[31]
  PIN cfg_wr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.776 97.656 85.8 97.74 ;
    END
  END cfg_wr_data[32]
  PIN cfg_wr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.968 97.656 85.992 97.74 ;
    END
  END cfg_wr_data[33]
  PIN cfg_wr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.16 97.656 86.184 97.74 ;
    END
  END cfg_wr_data[34]
  PIN cfg_wr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 97.656 86.376 97.74 ;
    END
  END cfg_wr_data[35]
  PIN cfg_wr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.544 97.656 86.568 97.74 ;
    END
  END cfg_wr_data[36]
  PIN cfg_wr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 97.656 86.76 97.74 ;
    END
  END cfg_wr_data[37]
  PIN cfg_wr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.928 97.656 86.952 97.74 ;
    END
  END cfg_wr_data[38]
  PIN cfg_wr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 97.656 87.144 97.74 ;
    END
  END cfg_wr_data[39]
  PIN cfg_wr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.208 97.656 80.232 97.74 ;
    END
  END cfg_wr_data[3]
  PIN cfg_wr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 97.656 87.336 97.74 ;
    END
  END cfg_wr_data[40]
  PIN cfg_wr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 97.656 87.528 97.74 ;
    END
  END cfg_wr_data[41]
  PIN cfg_wr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 97.656 87.72 97.74 ;
    END
  END cfg_wr_data[42]
  PIN cfg_wr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 97.656 87.912 97.74 ;
    END
  END cfg_wr_data[43]
  PIN cfg_wr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.08 97.656 88.104 97.74 ;
    END
  END cfg_wr_data[44]
  PIN cfg_wr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.272 97.656 88.296 97.74 ;
    END
  END cfg_wr_data[45]
  PIN cfg_wr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 97.656 88.488 97.74 ;
    END
  END cfg_wr_data[46]
  PIN cfg_wr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.656 97.656 88.68 97.74 ;
    END
  END cfg_wr_data[47]
  PIN cfg_wr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 97.656 88.872 97.74 ;
    END
  END cfg_wr_data[48]
  PIN cfg_wr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 97.656 89.064 97.74 ;
    END
  END cfg_wr_data[49]
  PIN cfg_wr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.4 97.656 80.424 97.74 ;
    END
  END cfg_wr_data[4]
  PIN cfg_wr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 97.656 89.256 97.74 ;
    END
  END cfg_wr_data[50]
  PIN cfg_wr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 97.656 89.448 97.74 ;
    END
  END cfg_wr_data[51]
  PIN cfg_wr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 97.656 89.64 97.74 ;
    END
  END cfg_wr_data[52]
  PIN cfg_wr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.808 97.656 89.832 97.74 ;
    END
  END cfg_wr_data[53]
  PIN cfg_wr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 97.656 90.024 97.74 ;
    END
  END cfg_wr_data[54]
  PIN cfg_wr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.192 97.656 90.216 97.74 ;
    END
  END cfg_wr_data[55]
  PIN cfg_wr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.384 97.656 90.408 97.74 ;
    END
  END cfg_wr_data[56]
  PIN cfg_wr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 97.656 90.6 97.74 ;
    END
  END cfg_wr_data[57]
  PIN cfg_wr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.768 97.656 90.792 97.74 ;
    END
  END cfg_wr_data[58]
  PIN cfg_wr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 97.656 90.984 97.74 ;
    END
  END cfg_wr_data[59]
  PIN cfg_wr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.592 97.656 80.616 97.74 ;
    END
  END cfg_wr_data[5]
  PIN cfg_wr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 97.656 91.176 97.74 ;
    END
  END cfg_wr_data[60]
  PIN cfg_wr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 97.656 91.368 97.74 ;
    END
  END cfg_wr_data[61]
  PIN cfg_wr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.536 97.656 91.56 97.74 ;
    END
  END cfg_wr_data[62]
  PIN cfg_wr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 97.656 91.752 97.74 ;
    END
  END cfg_wr_data[63]
  PIN cfg_wr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.784 97.656 80.808 97.74 ;
    END
  END cfg_wr_data[6]
  PIN cfg_wr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.976 97.656 81 97.74 ;
    END
  END cfg_wr_data[7]
  PIN cfg_wr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 97.656 81.192 97.74 ;
    END
  END cfg_wr_data[8]
  PIN cfg_wr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.36 97.656 81.384 97.74 ;
    END
  END cfg_wr_data[9]
  PIN cfg_wr_tile[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 97.656 63.528 97.74 ;
    END
  END cfg_wr_tile[0]
  PIN cfg_wr_tile[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.696 97.656 63.72 97.74 ;
    END
  END cfg_wr_tile[1]
  PIN cfg_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 97.656 62.952 97.74 ;
    END
  END cfg_wr_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.496 97.656 68.52 97.74 ;
    END
  END clk
  PIN ro_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 97.656 45.288 97.74 ;
    END
  END ro_data[0]
  PIN ro_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.184 97.656 47.208 97.74 ;
    END
  END ro_data[10]
  PIN ro_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 97.656 47.4 97.74 ;
    END
  END ro_data[11]
  PIN ro_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.568 97.656 47.592 97.74 ;
    END
  END ro_data[12]
  PIN ro_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 97.656 47.784 97.74 ;
    END
  END ro_data[13]
  PIN ro_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 97.656 47.976 97.74 ;
    END
  END ro_data[14]
  PIN ro_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 97.656 48.168 97.74 ;
    END
  END ro_data[15]
  PIN ro_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.336 97.656 48.36 97.74 ;
    END
  END ro_data[16]
  PIN ro_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.528 97.656 48.552 97.74 ;
    END
  END ro_data[17]
  PIN ro_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 97.656 48.744 97.74 ;
    END
  END ro_data[18]
  PIN ro_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 97.656 48.936 97.74 ;
    END
  END ro_data[19]
  PIN ro_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.456 97.656 45.48 97.74 ;
    END
  END ro_data[1]
  PIN ro_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 97.656 49.128 97.74 ;
    END
  END ro_data[20]
  PIN ro_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.296 97.656 49.32 97.74 ;
    END
  END ro_data[21]
  PIN ro_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.488 97.656 49.512 97.74 ;
    END
  END ro_data[22]
  PIN ro_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 97.656 49.704 97.74 ;
    END
  END ro_data[23]
  PIN ro_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.872 97.656 49.896 97.74 ;
    END
  END ro_data[24]
  PIN ro_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 97.656 50.088 97.74 ;
    END
  END ro_data[25]
  PIN ro_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 97.656 50.28 97.74 ;
    END
  END ro_data[26]
  PIN ro_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 97.656 50.472 97.74 ;
    END
  END ro_data[27]
  PIN ro_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.64 97.656 50.664 97.74 ;
    END
  END ro_data[28]
  PIN ro_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 97.656 50.856 97.74 ;
    END
  END ro_data[29]
  PIN ro_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.648 97.656 45.672 97.74 ;
    END
  END ro_data[2]
  PIN ro_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.024 97.656 51.048 97.74 ;
    END
  END ro_data[30]
  PIN ro_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.216 97.656 51.24 97.74 ;
    END
  END ro_data[31]
  PIN ro_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 97.656 51.432 97.74 ;
    END
  END ro_data[32]
  PIN ro_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 97.656 51.624 97.74 ;
    END
  END ro_data[33]
  PIN ro_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 97.656 51.816 97.74 ;
    END
  END ro_data[34]
  PIN ro_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 97.656 52.008 97.74 ;
    END
  END ro_data[35]
  PIN ro_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.176 97.656 52.2 97.74 ;
    END
  END ro_data[36]
  PIN ro_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 97.656 52.392 97.74 ;
    END
  END ro_data[37]
  PIN ro_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.56 97.656 52.584 97.74 ;
    END
  END ro_data[38]
  PIN ro_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.752 97.656 52.776 97.74 ;
    END
  END ro_data[39]
  PIN ro_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 97.656 45.864 97.74 ;
    END
  END ro_data[3]
  PIN ro_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 97.656 52.968 97.74 ;
    END
  END ro_data[40]
  PIN ro_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 97.656 53.16 97.74 ;
    END
  END ro_data[41]
  PIN ro_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.328 97.656 53.352 97.74 ;
    END
  END ro_data[42]
  PIN ro_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.52 97.656 53.544 97.74 ;
    END
  END ro_data[43]
  PIN ro_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.712 97.656 53.736 97.74 ;
    END
  END ro_data[44]
  PIN ro_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.904 97.656 53.928 97.74 ;
    END
  END ro_data[45]
  PIN ro_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.096 97.656 54.12 97.74 ;
    END
  END ro_data[46]
  PIN ro_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 97.656 54.312 97.74 ;
    END
  END ro_data[47]
  PIN ro_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.48 97.656 54.504 97.74 ;
    END
  END ro_data[48]
  PIN ro_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 97.656 54.696 97.74 ;
    END
  END ro_data[49]
  PIN ro_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.032 97.656 46.056 97.74 ;
    END
  END ro_data[4]
  PIN ro_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 97.656 54.888 97.74 ;
    END
  END ro_data[50]
  PIN ro_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 97.656 55.08 97.74 ;
    END
  END ro_data[51]
  PIN ro_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.248 97.656 55.272 97.74 ;
    END
  END ro_data[52]
  PIN ro_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 97.656 55.464 97.74 ;
    END
  END ro_data[53]
  PIN ro_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.632 97.656 55.656 97.74 ;
    END
  END ro_data[54]
  PIN ro_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 97.656 55.848 97.74 ;
    END
  END ro_data[55]
  PIN ro_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 97.656 56.04 97.74 ;
    END
  END ro_data[56]
  PIN ro_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.208 97.656 56.232 97.74 ;
    END
  END ro_data[57]
  PIN ro_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.4 97.656 56.424 97.74 ;
    END
  END ro_data[58]
  PIN ro_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.592 97.656 56.616 97.74 ;
    END
  END ro_data[59]
  PIN ro_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 97.656 46.248 97.74 ;
    END
  END ro_data[5]
  PIN ro_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.784 97.656 56.808 97.74 ;
    END
  END ro_data[60]
  PIN ro_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.976 97.656 57 97.74 ;
    END
  END ro_data[61]
  PIN ro_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 97.656 57.192 97.74 ;
    END
  END ro_data[62]
  PIN ro_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 97.656 57.384 97.74 ;
    END
  END ro_data[63]
  PIN ro_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 97.656 46.44 97.74 ;
    END
  END ro_data[6]
  PIN ro_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.608 97.656 46.632 97.74 ;
    END
  END ro_data[7]
  PIN ro_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 97.656 46.824 97.74 ;
    END
  END ro_data[8]
  PIN ro_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 97.656 47.016 97.74 ;
    END
  END ro_data[9]
  PIN ro_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 97.656 45.096 97.74 ;
    END
  END ro_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 97.656 60.648 97.74 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 97.656 64.872 97.74 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 97.656 79.272 97.74 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 97.656 79.464 97.74 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.552 97.656 57.576 97.74 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 97.656 57.768 97.74 ;
    END
  END scan_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.816 97.656 60.84 97.74 ;
    END
  END test_mode
  PIN tile_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.12 97.656 63.144 97.74 ;
    END
  END tile_id[0]
  PIN tile_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 97.656 63.336 97.74 ;
    END
  END tile_id[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 93.249 135.972 93.537 ;
        RECT  1.08 87.849 135.972 88.137 ;
        RECT  1.08 82.449 135.972 82.737 ;
        RECT  1.08 77.049 135.972 77.337 ;
        RECT  1.08 71.649 135.972 71.937 ;
        RECT  1.08 66.249 135.972 66.537 ;
        RECT  1.08 60.849 135.972 61.137 ;
        RECT  1.08 55.449 135.972 55.737 ;
        RECT  1.08 50.049 135.972 50.337 ;
        RECT  1.08 44.649 135.972 44.937 ;
        RECT  1.08 39.249 135.972 39.537 ;
        RECT  1.08 33.849 135.972 34.137 ;
        RECT  1.08 28.449 135.972 28.737 ;
        RECT  1.08 23.049 135.972 23.337 ;
        RECT  1.08 17.649 135.972 17.937 ;
        RECT  1.08 12.249 135.972 12.537 ;
        RECT  1.08 6.849 135.972 7.137 ;
        RECT  1.08 1.449 135.972 1.737 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 93.633 135.972 93.921 ;
        RECT  1.08 88.233 135.972 88.521 ;
        RECT  1.08 82.833 135.972 83.121 ;
        RECT  1.08 77.433 135.972 77.721 ;
        RECT  1.08 72.033 135.972 72.321 ;
        RECT  1.08 66.633 135.972 66.921 ;
        RECT  1.08 61.233 135.972 61.521 ;
        RECT  1.08 55.833 135.972 56.121 ;
        RECT  1.08 50.433 135.972 50.721 ;
        RECT  1.08 45.033 135.972 45.321 ;
        RECT  1.08 39.633 135.972 39.921 ;
        RECT  1.08 34.233 135.972 34.521 ;
        RECT  1.08 28.833 135.972 29.121 ;
        RECT  1.08 23.433 135.972 23.721 ;
        RECT  1.08 18.033 135.972 18.321 ;
        RECT  1.08 12.633 135.972 12.921 ;
        RECT  1.08 7.233 135.972 7.521 ;
        RECT  1.08 1.833 135.972 2.121 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 137.052 97.74 ;
    LAYER LVTP ;
     RECT  0 0 137.052 97.74 ;
    LAYER RVTN ;
     RECT  0 0 137.052 97.74 ;
    LAYER RVTP ;
     RECT  0 0 137.052 97.74 ;
    LAYER SLVTN ;
     RECT  0 0 137.052 97.74 ;
    LAYER SLVTP ;
     RECT  0 0 137.052 97.74 ;
    LAYER M1 ;
     RECT  0 0 137.052 97.74 ;
    LAYER M2 ;
     RECT  0 0 137.052 97.74 ;
    LAYER M3 ;
     RECT  0 0 137.052 97.74 ;
    LAYER M4 ;
     RECT  0 0 137.052 97.74 ;
    LAYER M5 ;
     RECT  0 0 137.052 97.74 ;
    LAYER M6 ;
     RECT  0 0 137.052 97.74 ;
  END
END dmac_tile
END LIBRARY
