# Level databases for the sign-off scripts

: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
NCS_FLOW_BUILD=${NCS_FLOW_BUILD:-$root/build/flow}

# Print the database of a level
# NCS_<LEVEL>_DATABASE names it. Otherwise NCS_STAGE names the stage (for
# example 3_place), and without it the final database is taken where it
# exists, else the placed one.
level_database() {
  local level=$1
  local variable=NCS_${level^^}_DATABASE
  if [ -n "${!variable:-}" ]; then
    if [ -f "${!variable}" ]; then
      echo "${!variable}"
      return 0
    fi
    echo "levels: $variable names ${!variable}, which does not exist" >&2
    return 1
  fi
  local folder=$NCS_FLOW_BUILD/$level/results/asap7/$level/base
  local stage
  for stage in ${NCS_STAGE:-6_final 3_place}; do
    if [ -f "$folder/$stage.odb" ]; then
      echo "$folder/$stage.odb"
      return 0
    fi
  done
  echo "levels: no ${NCS_STAGE:-6_final or 3_place} database in $folder" >&2
  return 1
}
