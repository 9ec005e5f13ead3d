// ============================================================================
// bms_model.c
// Bit-exact reference model of Baeza-BMS
// ============================================================================

#include "bms_model.h"

#include <stdio.h>

// ============================================================================
// Command word
// ============================================================================

void bms_decode(const bms_cmd_word *word, bms_command *cmd)
{
  uint32_t upper = word->word[2];

  cmd->ref_x = (uint16_t)(word->word[0] & 0xFFFFu);
  cmd->ref_y = (uint16_t)(word->word[0] >> 16);
  cmd->tgt_x = (uint16_t)(word->word[1] & 0xFFFFu);
  cmd->tgt_y = (uint16_t)(word->word[1] >> 16);

  cmd->width    = (upper & 1u) ? 16u : 8u;
  cmd->height   = ((upper >> 1) & 0xFu) + 1u;
  cmd->ssd      = (int)((upper >> 5) & 1u);
  cmd->tag      = (uint16_t)((upper >> 6) & 0xFFFFu);
  cmd->reserved = (uint16_t)((upper >> 22) & 0x3FFu);

  cmd->format_error = cmd->reserved != 0;
}

bms_cmd_word bms_encode(const bms_command *cmd)
{
  bms_cmd_word word;

  word.word[0] = (uint32_t)cmd->ref_x | ((uint32_t)cmd->ref_y << 16);
  word.word[1] = (uint32_t)cmd->tgt_x | ((uint32_t)cmd->tgt_y << 16);
  word.word[2] = (cmd->width == 16u ? 1u : 0u)
               | (((uint32_t)(cmd->height - 1u) & 0xFu) << 1)
               | ((uint32_t)(cmd->ssd ? 1u : 0u) << 5)
               | ((uint32_t)cmd->tag << 6)
               | (((uint32_t)cmd->reserved & 0x3FFu) << 22);
  return word;
}

// ============================================================================
// Footprints and fill requests
// ============================================================================

void bms_footprint_of(uint8_t surface, uint16_t x, uint16_t y,
                      unsigned width, unsigned height, bms_footprint *footprint)
{
  // Arithmetic shift written out on the unsigned value, because a right
  // shift of a negative signed integer is implementation-defined in C.
  uint16_t group = (uint16_t)(x >> 3);
  if (x & 0x8000u)
    group = (uint16_t)(group | 0xE000u);

  footprint->surface  = surface;
  footprint->group    = group;
  footprint->origin_x = (uint16_t)(group << 3);
  footprint->origin_y = y;
  footprint->offset   = x & 7u;
  footprint->width    = width;
  footprint->height   = height;
}

int bms_same_footprint(const bms_footprint *a, const bms_footprint *b)
{
  return a->surface  == b->surface
      && a->origin_x == b->origin_x
      && a->origin_y == b->origin_y
      && a->width    == b->width
      && a->height   == b->height;
}

unsigned bms_fill_requests(const bms_footprint *footprint,
                           bms_fill_request requests[BMS_MAX_REQUESTS])
{
  unsigned pairs = footprint->width / 8u;
  unsigned count = 0;
  unsigned row;
  unsigned pair;

  for (row = 0; row < footprint->height; row++) {
    for (pair = 0; pair < pairs; pair++) {
      requests[count].surface = footprint->surface;
      requests[count].x       = (uint16_t)(footprint->origin_x + 16u * pair);
      requests[count].y       = (uint16_t)(footprint->origin_y + row);
      count++;
    }
  }
  return count;
}

// ============================================================================
// Test texture
// ============================================================================

uint32_t bms_texel(uint8_t surface, uint16_t x, uint16_t y)
{
  uint32_t hash;

  if (surface == 0xFFu)
    return 0xFFFFFFFFu;
  if (surface == 0xFEu)
    return 0x00000000u;

  hash = (uint32_t)x * 0x9E3779B1u
       + (uint32_t)y * 0x85EBCA77u
       + (uint32_t)surface * 0xC2B2AE3Du;
  hash ^= hash >> 15;
  hash *= 0x2C1B3C6Du;
  hash ^= hash >> 12;
  hash *= 0x297A2D39u;
  hash ^= hash >> 15;
  return hash;
}

void bms_fill_return(const bms_fill_request *request,
                     uint32_t data[BMS_RETURN_WORDS])
{
  unsigned first_odd = (request->x >> 3) & 1u;
  unsigned j;

  // The pair's first group lands in the upper half when its index is odd.
  for (j = 0; j < BMS_GROUP_TEXELS; j++) {
    uint16_t first  = (uint16_t)(request->x + j);
    uint16_t second = (uint16_t)(request->x + 8u + j);
    unsigned first_word  = (first_odd ? 8u : 0u) + j;
    unsigned second_word = (first_odd ? 0u : 8u) + j;

    data[first_word]  = bms_texel(request->surface, first, request->y);
    data[second_word] = bms_texel(request->surface, second, request->y);
  }
}

// ============================================================================
// Result
// ============================================================================

void bms_execute(const bms_command *cmd, uint8_t ref_surface,
                 uint8_t tgt_surface, bms_result *result)
{
  unsigned row;
  unsigned column;
  unsigned channel;

  for (channel = 0; channel < BMS_CHANNELS; channel++)
    result->sum[channel] = 0;

  result->error = cmd->format_error;
  if (cmd->format_error)
    return;

  for (row = 0; row < cmd->height; row++) {
    for (column = 0; column < cmd->width; column++) {
      uint16_t ref_x = (uint16_t)(cmd->ref_x + column);
      uint16_t ref_y = (uint16_t)(cmd->ref_y + row);
      uint16_t tgt_x = (uint16_t)(cmd->tgt_x + column);
      uint16_t tgt_y = (uint16_t)(cmd->tgt_y + row);
      uint32_t ref   = bms_texel(ref_surface, ref_x, ref_y);
      uint32_t tgt   = bms_texel(tgt_surface, tgt_x, tgt_y);

      for (channel = 0; channel < BMS_CHANNELS; channel++) {
        int a = (int)((ref >> (8u * channel)) & 0xFFu);
        int b = (int)((tgt >> (8u * channel)) & 0xFFu);
        int difference = a - b;

        if (cmd->ssd)
          result->sum[channel] += (uint32_t)(difference * difference);
        else
          result->sum[channel] += (uint32_t)(difference < 0 ? -difference
                                                            : difference);
      }
    }
  }
}

// ============================================================================
// Case records
// ============================================================================

void bms_format_record(const bms_cmd_word *word, uint8_t ref_surface,
                       uint8_t tgt_surface, const bms_result *result,
                       char text[BMS_RECORD_HEX_DIGITS + 1])
{
  snprintf(text, BMS_RECORD_HEX_DIGITS + 1,
           "%08lX%08lX%08lX%02X%02X%02X%08lX%08lX%08lX%08lX",
           (unsigned long)word->word[2],
           (unsigned long)word->word[1],
           (unsigned long)word->word[0],
           (unsigned)ref_surface,
           (unsigned)tgt_surface,
           (unsigned)(result->error ? 1u : 0u),
           (unsigned long)result->sum[3],
           (unsigned long)result->sum[2],
           (unsigned long)result->sum[1],
           (unsigned long)result->sum[0]);
}
