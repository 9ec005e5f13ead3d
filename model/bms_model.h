// ============================================================================
// bms_model.h
// Bit-exact reference model of Baeza-BMS
// ============================================================================

#ifndef BMS_MODEL_H
#define BMS_MODEL_H

#include <stdint.h>

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

#define BMS_CHANNELS          4
#define BMS_GROUP_TEXELS      8
#define BMS_RETURN_WORDS      16
#define BMS_MAX_HEIGHT        16
#define BMS_MAX_REQUESTS      32
#define BMS_RECORD_HEX_DIGITS 62

// ----------------------------------------------------------------------------
// Command word
// ----------------------------------------------------------------------------

// Word 0 holds bits 31:0, word 1 bits 63:32 and word 2 bits 95:64.
typedef struct {
  uint32_t word[3];
} bms_cmd_word;

typedef struct {
  uint16_t ref_x;
  uint16_t ref_y;
  uint16_t tgt_x;
  uint16_t tgt_y;
  unsigned width;
  unsigned height;
  int      ssd;
  uint16_t tag;
  uint16_t reserved;
  int      format_error;
} bms_command;

void         bms_decode(const bms_cmd_word *word, bms_command *cmd);
bms_cmd_word bms_encode(const bms_command *cmd);

// ----------------------------------------------------------------------------
// Footprints and fill requests
// ----------------------------------------------------------------------------

typedef struct {
  uint8_t  surface;
  uint16_t group;
  uint16_t origin_x;
  uint16_t origin_y;
  unsigned offset;
  unsigned width;
  unsigned height;
} bms_footprint;

typedef struct {
  uint8_t  surface;
  uint16_t x;
  uint16_t y;
} bms_fill_request;

void bms_footprint_of(uint8_t surface, uint16_t x, uint16_t y,
                      unsigned width, unsigned height, bms_footprint *footprint);
int  bms_same_footprint(const bms_footprint *a, const bms_footprint *b);
unsigned bms_fill_requests(const bms_footprint *footprint,
                           bms_fill_request requests[BMS_MAX_REQUESTS]);

// ----------------------------------------------------------------------------
// Test texture
// ----------------------------------------------------------------------------

uint32_t bms_texel(uint8_t surface, uint16_t x, uint16_t y);
void     bms_fill_return(const bms_fill_request *request,
                         uint32_t data[BMS_RETURN_WORDS]);

// ----------------------------------------------------------------------------
// Result
// ----------------------------------------------------------------------------

typedef struct {
  int      error;
  uint32_t sum[BMS_CHANNELS];
} bms_result;

void bms_execute(const bms_command *cmd, uint8_t ref_surface,
                 uint8_t tgt_surface, bms_result *result);

// ----------------------------------------------------------------------------
// Case records
// ----------------------------------------------------------------------------

void bms_format_record(const bms_cmd_word *word, uint8_t ref_surface,
                       uint8_t tgt_surface, const bms_result *result,
                       char text[BMS_RECORD_HEX_DIGITS + 1]);

#endif
