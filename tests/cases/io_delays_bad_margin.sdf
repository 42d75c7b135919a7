(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (PROGRAM "scripts/io_cases.py: 6.0 ns from the LUT of usb_data[7] to its pad")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q usb_wr_n_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF usb_wr_n_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.b_go_TRELLIS_FF_Q/Q usb_wr_n_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT usb_wr_n_LUT4_Z/F usb_wr_n\$tr_io/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_0/Q u_usb_data.g_pin\[0\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_0/Q u_usb_data.g_pin\[0\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[0\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[0\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[0\].pad_out_LUT4_Z/F u_usb_data.g_pin\[0\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_1/Q u_usb_data.g_pin\[1\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_1/Q u_usb_data.g_pin\[1\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[1\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[1\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[1\].pad_out_LUT4_Z/F u_usb_data.g_pin\[1\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_2/Q u_usb_data.g_pin\[2\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_2/Q u_usb_data.g_pin\[2\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[2\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[2\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[2\].pad_out_LUT4_Z/F u_usb_data.g_pin\[2\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_3/Q u_usb_data.g_pin\[3\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_3/Q u_usb_data.g_pin\[3\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[3\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[3\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[3\].pad_out_LUT4_Z/F u_usb_data.g_pin\[3\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_4/Q u_usb_data.g_pin\[4\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_4/Q u_usb_data.g_pin\[4\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[4\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[4\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[4\].pad_out_LUT4_Z/F u_usb_data.g_pin\[4\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_5/Q u_usb_data.g_pin\[5\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_5/Q u_usb_data.g_pin\[5\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[5\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[5\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[5\].pad_out_LUT4_Z/F u_usb_data.g_pin\[5\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_6/Q u_usb_data.g_pin\[6\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_6/Q u_usb_data.g_pin\[6\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[6\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[6\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[6\].pad_out_LUT4_Z/F u_usb_data.g_pin\[6\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_7/Q u_usb_data.g_pin\[7\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_7/Q u_usb_data.g_pin\[7\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[7\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[7\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[7\].pad_out_LUT4_Z/F u_usb_data.g_pin\[7\].u_pad/I (5200:5600:6000) (5200:5600:6000))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_8/Q u_usb_data.g_pin\[8\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_8/Q u_usb_data.g_pin\[8\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[8\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[8\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[8\].pad_out_LUT4_Z/F u_usb_data.g_pin\[8\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_9/Q u_usb_data.g_pin\[9\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_9/Q u_usb_data.g_pin\[9\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[9\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[9\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[9\].pad_out_LUT4_Z/F u_usb_data.g_pin\[9\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_10/Q u_usb_data.g_pin\[10\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_10/Q u_usb_data.g_pin\[10\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[10\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[10\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[10\].pad_out_LUT4_Z/F u_usb_data.g_pin\[10\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_11/Q u_usb_data.g_pin\[11\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_11/Q u_usb_data.g_pin\[11\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[11\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[11\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[11\].pad_out_LUT4_Z/F u_usb_data.g_pin\[11\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_12/Q u_usb_data.g_pin\[12\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_12/Q u_usb_data.g_pin\[12\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[12\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[12\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[12\].pad_out_LUT4_Z/F u_usb_data.g_pin\[12\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_13/Q u_usb_data.g_pin\[13\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_13/Q u_usb_data.g_pin\[13\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[13\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[13\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[13\].pad_out_LUT4_Z/F u_usb_data.g_pin\[13\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_14/Q u_usb_data.g_pin\[14\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_14/Q u_usb_data.g_pin\[14\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[14\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[14\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[14\].pad_out_LUT4_Z/F u_usb_data.g_pin\[14\].u_pad/I (900:1150:1400) (900:1150:1400))
        (INTERCONNECT u_bridge.b_word_TRELLIS_FF_Q_15/Q u_usb_data.g_pin\[15\].pad_out_LUT4_Z/A (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_word_TRELLIS_FF_Q_15/Q u_usb_data.g_pin\[15\].pad_out_LUT4_Z/B (420:610:800) (420:610:800))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INFF u_usb_data.g_pin\[15\].pad_out_LUT4_Z/C (420:610:800) (420:610:800))
        (INTERCONNECT u_bridge.a_repeat_TRELLIS_FF_Q/Q u_usb_data.g_pin\[15\].pad_out_LUT4_Z/D (420:610:800) (420:610:800))
        (INTERCONNECT u_usb_data.g_pin\[15\].pad_out_LUT4_Z/F u_usb_data.g_pin\[15\].u_pad/I (900:1150:1400) (900:1150:1400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_txe_n\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_txe_n\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_repeat_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_go_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_wr_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE usb_wr_n_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[0\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[0\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[1\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[1\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[2\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[2\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[3\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[3\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[4\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[4\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[5\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[5\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[6\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[6\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[7\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[7\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[8\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[8\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[9\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[9\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[10\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[10\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_10)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_10)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[11\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[11\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_11)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_11)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[12\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[12\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_12)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_12)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[13\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[13\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[14\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[14\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_data.g_pin\[15\].u_pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_usb_data.g_pin\[15\].pad_out_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.b_word_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_bridge.a_word_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
)
