package mmu_pkg;

  // sizing
  localparam int WALK_ENGINES = 4;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int MISS_ENTRIES = 24;
  localparam int MISS_RESERVED = 6;
  localparam int RETURN_ENTRIES = 4;
  localparam int CMD_QUEUE = 4;
  localparam int PTC_ENTRIES = 8;
  localparam int WALK_CACHE_SETS = 64;

  // scan chains per level and clock domain
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int WALKER_SCAN_CHAINS = 6;
  localparam int TOP_CLK_SCAN_CHAINS = 6;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + WALKER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // identification
  localparam logic [15:0] ID_PART = 16'h4d4d;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // access types
  localparam logic [1:0] ACC_LOAD = 2'd0;
  localparam logic [1:0] ACC_STORE = 2'd1;
  localparam logic [1:0] ACC_FETCH = 2'd2;

  // page sizes
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M = 2'd2;
  localparam logic [1:0] SIZE_1G = 2'd3;

  // response status
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NOXLATE = 2'd1;
  localparam logic [1:0] ST_PERM = 2'd2;
  localparam logic [1:0] ST_MCHECK = 2'd3;

  // lookup request, lk*_req_data
  localparam int REQ_W = 96;
  localparam int REQ_EPN = 0;
  localparam int REQ_PID = 40;
  localparam int REQ_LPID = 60;
  localparam int REQ_TAG = 72;
  localparam int REQ_ACC = 78;
  localparam int REQ_PRIV = 80;
  localparam int REQ_USED = 81;

  // lookup response, lk*_rsp_data
  localparam int RSP_W = 80;
  localparam int RSP_TAG = 0;
  localparam int RSP_RPN = 6;
  localparam int RSP_SIZE = 50;
  localparam int RSP_PERM = 52;
  localparam int RSP_REF = 56;
  localparam int RSP_CHG = 57;
  localparam int RSP_ATT = 58;
  localparam int RSP_STATUS = 64;
  localparam int RSP_USED = 66;

  // permission field, in responses, entries and leaf entries
  localparam int PERM_X = 0;
  localparam int PERM_W = 1;
  localparam int PERM_R = 2;
  localparam int PERM_P = 3;

  // translation entry, one SRAM word
  localparam int ENT_W = 128;
  localparam int ENT_TAG = 0;
  localparam int ENT_PID = 30;
  localparam int ENT_LPID = 50;
  localparam int ENT_RPN = 62;
  localparam int ENT_SIZE = 106;
  localparam int ENT_PERM = 108;
  localparam int ENT_REF = 112;
  localparam int ENT_CHG = 113;
  localparam int ENT_ATT = 114;
  localparam int ENT_PAR_LO = 126;
  localparam int ENT_PAR_HI = 127;

  // invalidation, inv_data
  localparam int INV_KIND = 0;
  localparam int INV_SIZE = 2;
  localparam int INV_EPN = 4;
  localparam int INV_PID = 44;
  localparam int INV_LPID = 64;
  localparam logic [1:0] INV_ADDR = 2'd0;
  localparam logic [1:0] INV_PROCESS = 2'd1;
  localparam logic [1:0] INV_PARTITION = 2'd2;
  localparam logic [1:0] INV_ALL = 2'd3;

  // bank command bus
  localparam logic [2:0] CMD_FILL0 = 3'd1;
  localparam logic [2:0] CMD_FILL1 = 3'd2;
  localparam logic [2:0] CMD_RESPOND = 3'd3;
  localparam logic [2:0] CMD_INV_SET = 3'd4;
  localparam logic [2:0] CMD_SWEEP = 3'd5;
  localparam logic [2:0] CMD_FLASH = 3'd6;

  // miss causes
  localparam logic [1:0] MISS_ABSENT = 2'd0;
  localparam logic [1:0] MISS_RIGHTS = 2'd1;
  localparam logic [1:0] MISS_PARITY = 2'd2;
  localparam logic [1:0] MISS_MULTI = 2'd3;

  // l2 operations
  localparam logic [1:0] L2_READ = 2'd0;
  localparam logic [1:0] L2_CAS = 2'd1;

  // page-table entries, 64 bits
  localparam int PTE_VALID = 63;
  localparam int PTE_LEAF = 62;
  localparam int PTE_ATT = 56;
  localparam int PTE_RPN = 12;
  localparam int PTE_NLB = 8;
  localparam int PTE_REF = 8;
  localparam int PTE_CHG = 7;
  localparam int PTE_NLS = 0;
  localparam int PTE_PERM = 0;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PTCR_LO = 12'h008;
  localparam logic [11:0] REG_PTCR_HI = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERR_STATUS = 12'h014;
  localparam logic [11:0] REG_ERR_EPN_LO = 12'h018;
  localparam logic [11:0] REG_ERR_EPN_HI = 12'h01c;
  localparam logic [11:0] REG_CNT_LOOKUP0 = 12'h020;
  localparam logic [11:0] REG_CNT_LOOKUP1 = 12'h024;
  localparam logic [11:0] REG_CNT_HIT = 12'h028;
  localparam logic [11:0] REG_CNT_MISS = 12'h02c;
  localparam logic [11:0] REG_CNT_WALK = 12'h030;
  localparam logic [11:0] REG_CNT_FAULT = 12'h034;
  localparam logic [11:0] REG_CNT_CAS = 12'h038;
  localparam logic [11:0] REG_CNT_INV = 12'h03c;

endpackage
